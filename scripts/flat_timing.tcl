source [file join [file dirname [info script]] flat_design.tcl]

# WORST SLACK
# Setup and hold include recovery and removal of the reset synchronizers.
set summary {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if { $worst == "" || ![string is double $worst] } {
    flat_abort "no $check slack, so no path was timed"
  }
  set total [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  lappend summary [format "%-5s worst %8s ps, total negative %10s ps, %d failing endpoints" \
    $check [flat_ps $worst] [flat_ps $total] $violators]
  if { $worst < 0 } {
    flat_fail "$check slack [flat_ps $worst] ps in $::flat_mode at $::flat_corner"
  } else {
    flat_pass "$check slack [flat_ps $worst] ps in $::flat_mode at $::flat_corner"
  }
}

# WORST PATHS
set ends [flat_string { report_checks -path_delay max -group_path_count 10 -format end -digits 1 }]
append ends [flat_string { report_checks -path_delay min -group_path_count 10 -format end -digits 1 }]
puts $ends
set paths [flat_string { report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 }]
append paths [flat_string { report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 }]
set paths_file [flat_report paths.rpt]
set file [open $paths_file w]
puts $file $paths
close $file
puts "Worst paths in $paths_file"
foreach line $summary {
  puts $line
}

flat_finish
