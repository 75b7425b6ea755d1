# SLICE VIEWS FOR THE TOP
# One corner a session: ss, tt or ff.
set corner $::env(VIEW_CORNER)
set lib_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib_file [concat $::env($lib_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/3_place.odb

# write_timing_model counts the port driving cell into every arc, which makes
# hold at the top look better than flat timing. The SDC is read with
# set_driving_cell turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name depth_slice_$corner -cell_name depth_slice \
  $::env(VIEW_DIR)/depth_slice_$corner.lib
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/depth_slice.lef
}
