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
# set_driving_cell turned into a no-op, and the inputs take the slew budget
# instead.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built [expr { $::env(VIEW_SPEF) != "" }]
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# INPUT SLEW BUDGET
# The SDC budgets 100 ps at the slow corner. The same top drivers gave 0.55
# times their slow-corner slew at the fast corner in runs/R10, so the fast
# view is written at 55 ps, and the typical view midway at 75 ps.
set input_slew [dict get {ss 100 tt 75 ff 55} $corner]
set_input_transition $input_slew [all_inputs -no_clocks]

source $::env(LAYER_PARASITICS_FILE)
if { $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set lib_file $::env(VIEW_DIR)/depth_slice_$corner.lib
write_timing_model -library_name depth_slice_$corner -cell_name depth_slice $lib_file

# HOLD CONSTRAINTS
# Measured at a sharp edge and raised in the model where it falls short
# (view_hold.tcl): 10 ps at FF, scaled by the same 0.55 as the budget to 18
# ps at SS.
source [file join [file dirname [info script]] view_hold.tcl]
raise_view_hold $lib_file [dict get {ss 18 tt 14 ff 10} $corner]

# The model's setup and hold values hold only up to the budgeted slew, so
# every data input carries it as max_transition, which binds the top's repair
# and its sign-off.
set stream [open $lib_file]
set text [read $stream]
close $stream
set limited 0
set patched {}
set pin_name ""
foreach line [split $text "\n"] {
  lappend patched $line
  if { [regexp {^(\s*)direction : input;} $line -> indent] && $pin_name != "clk" } {
    lappend patched "${indent}max_transition : $input_slew;"
    incr limited
  }
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin_name
}
if { $limited == 0 } {
  error "no input pin found in $lib_file"
}

set stream [open $lib_file w]
puts -nonewline $stream [join $patched "\n"]
close $stream
puts "Input slew limit of $input_slew ps on $limited pins and buses"

# The top balances its tree to the mean register arrival behind the clock pin.
set latency [mean_clock_arrival clk]
set latency_file [open $::env(VIEW_DIR)/depth_slice_latency_$corner.txt w]
puts $latency_file [format "%.1f" $latency]
close $latency_file
puts "Mean register clock arrival at $corner: $latency ps"

if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/depth_slice.lef
}
