source [file join [file dirname [info script]] flat_design.tcl]

if { $::flat_level != "depth_arbiter" } {
  flat_abort "[file tail [info script]] needs the whole block, not $::flat_level alone"
}

# LIMITS
# The advance is sized at the fast corner. At the slow corner it is reported.
set min_advance_fast 50.0

# A pin's clock arrival is the mean of its early and late arrival of the
# rising edge, as for the port budgets, which leaves the derates out.
proc clock_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    flat_abort "no clk arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# FLOPS AND SRAM CLOCK PINS
set macros {}
set flop_sum [dict create]
set flop_count [dict create]
foreach pin [flat_clock_sinks] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if { [string match fakeregfile_* [get_property $cell ref_name]] } {
    dict lappend macros [get_full_name $cell] $pin
    continue
  }
  set level [flat_level_of $name]
  if { ![dict exists $flop_sum $level] } {
    dict set flop_sum $level 0.0
  }
  dict incr flop_count $level
  dict set flop_sum $level [expr { [dict get $flop_sum $level] + [clock_arrival $pin] }]
}
if { [dict size $macros] != 23 } {
  flat_fail "found [dict size $macros] clocked SRAMs, expected 23"
}

# OFFSET
# Offset is the SRAM clock pin arrival minus the mean flop arrival of the
# same level (a slice, or the top's own flops). The advance is its negative.
set report [open [flat_report sram_clock.rpt] w]
puts $report "pin\tlevel\tarrival_ps\tmean_flop_ps\tadvance_ps"
puts [format "%-44s %9s %10s %9s" "SRAM clock pin" arrival "mean flop" advance]
set least_advance ""
dict for {macro pins} $macros {
  foreach pin $pins {
    set name [get_full_name $pin]
    set level [flat_level_of $name]
    if { ![dict exists $flop_count $level] } {
      flat_abort "no clk flop in $level to compare $name with"
    }
    set mean [expr { [dict get $flop_sum $level] / [dict get $flop_count $level] }]
    set arrival [clock_arrival $pin]
    set advance [expr { $mean - $arrival }]
    puts $report "$name\t$level\t[flat_ps $arrival]\t[flat_ps $mean]\t[flat_ps $advance]"
    puts [format "%-44s %9s %10s %9s" $name [flat_ps $arrival] [flat_ps $mean] [flat_ps $advance]]
    if { $least_advance == "" || $advance < $least_advance } {
      set least_advance $advance
      set least_pin $name
    }
  }
}
close $report
if { $::flat_corner == "fast" } {
  if { $least_advance < $min_advance_fast } {
    flat_fail "SRAM clock advance [flat_ps $least_advance] ps at $least_pin, below $min_advance_fast ps"
  } else {
    flat_pass "SRAM clock advance at least [flat_ps $least_advance] ps ($least_pin)"
  }
} else {
  puts "Least SRAM clock advance at the slow corner [flat_ps $least_advance] ps ($least_pin)"
}

# HOLD AT SRAM INPUTS
# Fast corner only. Every data, address and enable input of each macro.
if { $::flat_corner == "fast" } {
  set worst_all ""
  puts [format "%-36s %6s %6s %9s  %s" macro inputs timed "hold ps" "worst pin"]
  dict for {macro pins} $macros {
    set worst ""
    set count 0
    set timed 0
    foreach pin [get_pins -of_objects [get_cells $macro]] {
      if { [get_property $pin direction] != "input" || [get_property $pin lib_pin_name] in {rclk wclk} } {
        continue
      }
      incr count
      # An input without a path reads as an infinite slack.
      set slack [get_property $pin slack_min]
      if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
        continue
      }
      incr timed
      if { $worst == "" || $slack < $worst } {
        set worst $slack
        set worst_pin [get_property $pin lib_pin_name]
      }
    }
    if { $worst == "" } {
      flat_fail "$macro has no hold check on its inputs"
      continue
    }
    puts [format "%-36s %6d %6d %9s  %s" $macro $count $timed [flat_ps $worst] $worst_pin]
    if { $worst < 0 } {
      flat_fail "hold [flat_ps $worst] ps at $macro/$worst_pin in $::flat_mode"
    }
    if { $worst_all == "" || $worst < $worst_all } {
      set worst_all $worst
    }
  }
  if { $worst_all != "" && $worst_all >= 0 } {
    flat_pass "hold at every SRAM input, worst [flat_ps $worst_all] ps in $::flat_mode"
  }
}

flat_finish
