# HOLD CONSTRAINTS OF A TIMING VIEW
# Sourced by write_slice_views.tcl and write_top_views.tcl after
# write_timing_model, in the session that wrote the model.
#
# write_timing_model gave the slice's hold constraints 12 to 14 ps below
# what the same session's own timing gives for the same pins at the same
# slew (FF, 55 ps: in_data[233] falling 136.2 ps against 148.8), and the top
# drives the slice pins with sharper edges than the slew budget (12.1 ps at
# FF at the worst hold pin of runs/R25's flat timing), which the hold
# buffers behind the pins turn into another 10 ps. Together they made flat
# hold at FF 21 to 27 ps worse than the top's sign-off at the slice pins
# (runs/R25: -7.6 ps flat at 29 endpoints). Each data input's hold
# constraint, for a rising and a falling edge, is therefore measured at a
# sharp edge as the latest required time less the pin's arrival over the
# worst hold or removal path from the pin, without the hold uncertainty,
# which the reader of the view adds itself. The view keeps the larger of
# the model's value and the measured one.

# {{port edge} ps}: the hold need of every data input at the given input
# slew. The session's hold uncertainty and input slews are changed.
proc measure_hold_needs { hold_slew } {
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
  return $hold_need
}

# The Liberty text with each hold or removal constraint raised to the
# measured need where the model's value is lower. A constraint without a
# measured need stops the session.
proc raise_hold_constraints { text hold_need lib_file } {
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
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin_name
  }
  if { $raised + $kept == 0 } {
    error "no hold constraint found in $lib_file"
  }
  puts "Hold constraints raised to the measured need: $raised, kept from the model: $kept"
  return [join $patched "\n"]
}

# Measures the needs at the given slew and raises the constraints of the
# Liberty file in place.
proc raise_view_hold { lib_file hold_slew } {
  set hold_need [measure_hold_needs $hold_slew]
  set stream [open $lib_file]
  set text [raise_hold_constraints [read $stream] $hold_need $lib_file]
  close $stream
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream
}
