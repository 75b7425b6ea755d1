# TOP VIEWS FOR CHIP INTEGRATION
# One corner a session: ss, tt or ff. The slices, the sensor and the SRAMs
# are read through their views of the same corner.
set corner $::env(VIEW_CORNER)
set lib_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
suppress_message STA 1212
foreach lib_file [concat $::env($lib_list) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib_file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# write_timing_model counts the port driving cell into every arc, so the SDC
# is read with set_driving_cell turned into a no-op, as for the slice views.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set lib_file $::env(VIEW_DIR)/depth_arbiter_$corner.lib
write_timing_model -library_name depth_arbiter_$corner -cell_name depth_arbiter $lib_file

# HOLD CONSTRAINTS
# Measured at a sharp edge and raised in the model where it falls short
# (view_hold.tcl), at the slice views' hold slews.
source [file join [file dirname [info script]] view_hold.tcl]
raise_view_hold $lib_file [dict get {ss 18 tt 14 ff 10} $corner]

# ABSTRACT
# write_abstract_lef keeps the supply pins that the grid made: VDD and VSS on
# the M9 mesh, and VDD_SENSOR on the sensor's two M9 straps.
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/depth_arbiter.lef
}
