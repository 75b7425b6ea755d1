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
# write_timing_model gave hold constraints 12 to 14 ps below what this
# session's own timing gives for the same pins at the same slew (FF, 55 ps:
# in_data[233] falling 136.2 ps against 148.8), and the top drives the slice
# pins with sharper edges than the budget (12.1 ps at FF at the worst hold
# pin of runs/R25's flat timing), which the hold buffers behind the pins
# turn into another 10 ps. Together they made flat hold at FF 21 to 27 ps
# worse than the top's sign-off at the slice pins (runs/R25: -7.6 ps flat at
# 29 endpoints). Each data input's hold constraint, for a rising and a
# falling edge, is therefore measured here at a sharp edge (hold_slew: 10 ps
# at FF, scaled by the same 0.55 as the budget to 18 ps at SS) as the
# latest required time less the pin's arrival over the worst hold or removal
# path from it, without the hold uncertainty, which the top adds itself. The
# view keeps the larger of the model's value and the measured one.
set hold_slew [dict get {ss 18 tt 14 ff 10} $corner]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $hold_slew [all_inputs -no_clocks]
set hold_need {}
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    foreach path [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1] {
      set at_pin [get_property [lindex [get_property $path points] 0] arrival]
      set need [expr { $at_pin - [get_property $path slack] }]
      set key [list [get_full_name $port] $edge]
      if { ![dict exists $hold_need $key] || $need > [dict get $hold_need $key] } {
        dict set hold_need $key $need
      }
    }
  }
}
puts "Hold constraints measured at $hold_slew ps: [dict size $hold_need] pin edges"

# The model's setup and hold values hold only up to the budgeted slew, so
# every data input carries it as max_transition, which binds the top's repair
# and its sign-off.
set stream [open $lib_file]
set text [read $stream]
close $stream
set limited 0
set raised 0
set kept 0
set patched {}
set pin_name ""
set check ""
set edge ""
foreach line [split $text "\n"] {
  if { [regexp {^\s*timing\(\)} $line] } {
    set check ""
  }
  regexp {^\s*timing_type : (\w+);} $line -> check
  regexp {^\s*(rise|fall)_constraint\(} $line -> edge
  if { [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent value] && $check in {hold_rising removal_rising} } {
    set key [list $pin_name $edge]
    if { ![dict exists $hold_need $key] } {
      error "no hold path measured from $pin_name ($edge) for its $check constraint in $lib_file"
    }
    set need [dict get $hold_need $key]
    if { $need > $value } {
      set line [format {%svalues("%.5f");} $indent $need]
      incr raised
    } else {
      incr kept
    }
  }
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
if { $raised + $kept == 0 } {
  error "no hold constraint found in $lib_file"
}
puts "Hold constraints raised to the measured need: $raised, kept from the model: $kept"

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
