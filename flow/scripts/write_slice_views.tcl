# SLICE VIEWS FOR THE TOP
# One corner a session: ss, tt or ff.
set corner $::env(VIEW_CORNER)
set lib_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib_file [concat $::env($lib_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}
read_db $::env(VIEW_ODB)

# write_timing_model counts the port driving cell into every arc, which makes
# hold at the top look better than flat timing. The SDC is read with
# set_driving_cell turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built [expr { $::env(VIEW_SPEF) != "" }]
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(LAYER_PARASITICS_FILE)
if { $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name depth_slice_$corner -cell_name depth_slice \
  $::env(VIEW_DIR)/depth_slice_$corner.lib

# The top balances its tree to the mean register arrival behind the clock pin.
set latency [mean_clock_arrival clk]
set latency_file [open $::env(VIEW_DIR)/depth_slice_latency_$corner.txt w]
puts $latency_file [format "%.1f" $latency]
close $latency_file
puts "Mean register clock arrival at $corner: $latency ps"

if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/depth_slice.lef
}
