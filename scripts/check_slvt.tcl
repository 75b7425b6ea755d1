set usage "usage: tclsh scripts/check_slvt.tcl \[--case CASE\] SLICE_NETLIST TOP_NETLIST"
if { [lindex $argv 0] == "--case" } {
  set case_file [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if { [llength $argv] != 2 } {
  puts $usage
  exit 2
}
lassign $argv slice_netlist top_netlist

# BAD CASE
# The case edits a copy of the slice netlist, and the check must then fail
# with the text on the case's expect line.
if { [info exists case_file] } {
  set expect ""
  set file [open $case_file]
  regexp -line {^# expect: (.*)$} [read $file] -> expect
  close $file
  set edited [file tempfile edited_path slvt_case.v]
  close $edited
  exec tclsh $case_file $slice_netlist $edited_path
  set failed [catch { exec tclsh [info script] $edited_path $top_netlist } output]
  file delete $edited_path
  regsub {\nchild process exited abnormally$} $output "" output
  puts $output
  if { $expect != "" && $failed && [string first "FAIL: $expect" $output] >= 0 } {
    puts "[file tail $case_file]: the SLVT check failed as expected"
    exit 0
  }
  puts "[file tail $case_file]: the SLVT check did not fail with '$expect'"
  exit 1
}
set limit 0.25
set macros {fakeregfile_128x64 fakeregfile_64x64 thermal_droop_sensor}
set keywords {module endmodule input output inout wire assign}

# CELL COUNT
# Counted are the standard cells with a signal pin. Tap, filler and decap
# cells are left out, so a netlist written with or without them gives the
# same share. Tie cells count.
proc count_cells { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
  set counts [dict create R 0 L 0 SL 0 physical 0 macro 0 depth_slice 0]
  set modules {}
  set file [open $path]
  set statement ""
  while { [gets $file line] >= 0 } {
    append statement " " $line
    if { ![regexp {;\s*$} $line] && ![regexp {^\s*endmodule} $line] } {
      continue
    }
    set text [string trim $statement]
    set statement ""
    if { $text == "" || [regexp {^//} $text] } {
      continue
    }
    set first [lindex [regexp -inline {^\S+} $text] 0]
    if { $first == "module" } {
      regexp {^module\s+(\S+?)\s*\(} $text -> name
      lappend modules $name
      continue
    }
    if { $first in $::keywords } {
      continue
    }
    if { ![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $text -> master instance] } {
      puts "FAIL: $path: statement not understood: [string range $text 0 120]"
      exit 1
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $master] } {
      dict incr counts physical
    } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] } {
      dict incr counts $flavor
    } elseif { $master in $::macros } {
      dict incr counts macro
    } elseif { $master == "depth_slice" } {
      dict incr counts depth_slice
    } else {
      puts "FAIL: $path: instance $instance of unknown cell $master"
      exit 1
    }
  }
  close $file
  if { $statement != "" && [string trim $statement] != "" } {
    puts "FAIL: $path ends inside a statement"
    exit 1
  }
  dict set counts modules $modules
  return $counts
}

set slice [count_cells $slice_netlist]
set top [count_cells $top_netlist]
if { [dict get $slice modules] != "depth_slice" } {
  puts "FAIL: $slice_netlist holds [dict get $slice modules], expected depth_slice alone"
  exit 1
}
if { [dict get $top modules] != "depth_arbiter" } {
  puts "FAIL: $top_netlist holds [dict get $top modules], expected depth_arbiter alone"
  exit 1
}
set copies [dict get $top depth_slice]
if { $copies != 4 } {
  puts "FAIL: $top_netlist places depth_slice $copies times, expected 4"
  exit 1
}

# SHARES
proc share_row { level counts } {
  set cells [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
  if { $cells == 0 } {
    puts "FAIL: no standard cells in $level"
    exit 1
  }
  set share [expr { double([dict get $counts SL]) / $cells }]
  puts [format "%-20s %8d %8d %8d %8d %6.1f%%" $level $cells [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr { 100 * $share }]]
  if { $share > $::limit } {
    puts [format "FAIL: SLVT share of %s is %.1f%%, above %.0f%%" $level [expr { 100 * $share }] [expr { 100 * $::limit }]]
    return 1
  }
  return 0
}

set whole [dict create]
foreach flavor {L R SL} {
  dict set whole $flavor [expr { $copies * [dict get $slice $flavor] + [dict get $top $flavor] }]
}
puts [format "%-20s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT "SLVT"]
set failures 0
incr failures [share_row depth_slice $slice]
incr failures [share_row "depth_arbiter own" $top]
incr failures [share_row "whole block" $whole]
puts "Left out: [dict get $slice physical] tap, filler and decap cells in the slice netlist, [dict get $top physical] in the top netlist"
puts "$failures failures"
exit [expr { $failures > 0 }]
