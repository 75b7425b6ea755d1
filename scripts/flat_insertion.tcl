source [file join [file dirname [info script]] flat_design.tcl]

if { $::flat_level != "depth_arbiter" } {
  flat_abort "[file tail [info script]] needs the whole block, not $::flat_level alone"
}

if { $::flat_mode != "func" || $::flat_corner != "slow" } {
  flat_abort "insertion delay is measured in func at the slow corner, not $::flat_mode at $::flat_corner"
}

# LIMITS
# The plan's split of the 595 ps, restated from the built slice (Clocking).
set limit_total 595.0
set limit_port_to_slice 260.0
set limit_inside_slice 320.0

# SINKS
# Arrivals are late (max) arrivals of the rising edge, so they carry the
# SDC's late derate.
set sinks {}
foreach pin [flat_clock_sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    flat_abort "no clk arrival at [get_full_name $pin]"
  }
  lappend sinks [list [get_full_name $pin] $arrival]
}
if { [llength $sinks] == 0 } {
  flat_abort "clk reaches no register"
}

# SLICE CLOCK PINS
# The arrival at a slice clock pin is taken at the inputs of the first cells
# inside the slice, because a hierarchical pin has no timing node. The wire
# from the pin to those cells is counted on the port side.
foreach slice $::slices {
  set latest ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
    if { [get_property $pin direction] != "input" || [get_property $pin is_hierarchical] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && ($latest == "" || $arrival > $latest) } {
      set latest $arrival
    }
  }
  if { $latest == "" } {
    flat_abort "no clk arrival behind $slice/clk"
  }
  set pin_arrival($slice) $latest
}

# INSERTION
set report [open [flat_report insertion.rpt] w]
puts $report "sink\tslice\tarrival_ps\tinside_slice_ps"
set groups [dict create]
foreach sink [lsort -real -decreasing -index 1 $sinks] {
  lassign $sink name arrival
  set slice [flat_level_of $name]
  set inside ""
  if { $slice != "top" } {
    set inside [flat_ps [expr { $arrival - $pin_arrival($slice) }]]
  }
  puts $report "$name\t$slice\t[flat_ps $arrival]\t$inside"
  dict lappend groups $slice $arrival
}
close $report

puts [format "%-9s %6s %9s %9s %9s %12s" level sinks earliest latest "slice pin" "inside slice"]
set worst_total 0.0
foreach group [concat $::slices top] {
  if { ![dict exists $groups $group] } {
    flat_fail "clk reaches no register in $group"
    continue
  }
  set arrivals [dict get $groups $group]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set worst_total [expr { max($worst_total, $latest) }]
  if { $group == "top" } {
    puts [format "%-9s %6d %9s %9s" $group [llength $arrivals] [flat_ps $earliest] [flat_ps $latest]]
    continue
  }
  set inside [expr { $latest - $pin_arrival($group) }]
  puts [format "%-9s %6d %9s %9s %9s %12s" $group [llength $arrivals] [flat_ps $earliest] [flat_ps $latest] \
    [flat_ps $pin_arrival($group)] [flat_ps $inside]]
  if { $pin_arrival($group) > $limit_port_to_slice } {
    flat_fail "clk port to $group/clk [flat_ps $pin_arrival($group)] ps, above $limit_port_to_slice ps"
  } else {
    flat_pass "clk port to $group/clk [flat_ps $pin_arrival($group)] ps"
  }
  if { $inside > $limit_inside_slice } {
    flat_fail "$group/clk to its sinks [flat_ps $inside] ps, above $limit_inside_slice ps"
  } else {
    flat_pass "$group/clk to its sinks [flat_ps $inside] ps"
  }
}
if { $worst_total > $limit_total } {
  flat_fail "clk insertion [flat_ps $worst_total] ps, above $limit_total ps"
} else {
  flat_pass "clk insertion [flat_ps $worst_total] ps at [llength $sinks] sinks"
}
puts "Every sink in [flat_report insertion.rpt]"

flat_finish
