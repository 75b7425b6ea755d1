# STANDALONE SDC CHECK
# A fresh sta session reads the standalone SDC on the final netlist and SPEF,
# and its slacks must match those of the original SDC as sign-off reads it
# (handoff_sdc.tcl) within 1 ps.
foreach name {CHECK_LIBRARY_LIST CHECK_NETLIST CHECK_DESIGN CHECK_SPEF CHECK_SDC CHECK_FIGURES CHECK_AGAINST} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# DESIGN
suppress_msg 1212
set list_file [open $::env(CHECK_LIBRARY_LIST)]
foreach lib_file [split [string trim [read $list_file]] \n] {
  read_liberty $lib_file
}
close $list_file
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
set input [open $::env(CHECK_SDC)]
set text [read $input]
close $input
if { [string first /opt/signoff $text] >= 0 } {
  puts "FAIL: $::env(CHECK_SDC) still names /opt/signoff"
  exit 1
}
source $::env(CHECK_SDC)
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  puts "Applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# COMPARISON
source [file join [file dirname [info script]] handoff_slacks.tcl]
write_slack_figures $::env(CHECK_FIGURES)
proc read_figures { path } {
  set input [open $path]
  set figures [dict create]
  foreach line [split [string trim [read $input]] \n] {
    dict set figures [lindex $line 0] [lindex $line 1]
  }
  close $input
  return $figures
}
set original [read_figures $::env(CHECK_AGAINST)]
set standalone [read_figures $::env(CHECK_FIGURES)]
set messages {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $original] [dict keys $standalone]]] {
  if { ![dict exists $original $key] || ![dict exists $standalone $key] } {
    lappend messages "$key is timed under one SDC only"
    continue
  }
  set difference [expr { abs([dict get $standalone $key] - [dict get $original $key]) }]
  set largest [expr { max($largest, $difference) }]
  if { $difference > 1.0 } {
    lappend messages [format "%s %.3f ps standalone, %.3f ps original" $key [dict get $standalone $key] [dict get $original $key]]
  }
}
foreach message [lrange $messages 0 19] {
  puts "FAIL: $message"
}
puts [format "%d figures compared, largest difference %.3f ps" [dict size $original] $largest]
if { [llength $messages] } {
  lappend messages "[llength $messages] figures differ from the original SDC's by more than 1 ps"
  puts "FAIL: [lindex $messages end]"
}

# A bad case passes only when the comparison fails for the reason that it names.
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  set input [open $::env(CHECK_CASE)]
  set expect ""
  regexp -line {^# expect: (.*)$} [read $input] -> expect
  close $input
  set name [file tail $::env(CHECK_CASE)]
  foreach message $messages {
    if { $expect != "" && [string first $expect $message] >= 0 } {
      puts "$name: the check failed as expected"
      exit 0
    }
  }
  puts "$name: the check did not fail with '$expect'"
  exit 1
}
exit [expr { [llength $messages] > 0 }]
