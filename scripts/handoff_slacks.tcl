# Worst setup and hold slack of the design and of every port, in ps, one
# figure a line.
proc write_slack_figures { path } {
  set output [open $path w]
  foreach side {max min} {
    puts $output "worst_$side [expr { [sta::worst_slack_cmd $side] * 1e12 }]"
  }
  set count 0
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if { [string is double -strict $slack] && abs($slack) < 1e6 } {
        puts $output "[get_full_name $port]/$side $slack"
        incr count
      }
    }
  }
  close $output
  puts [format "Worst setup %.3f ps, worst hold %.3f ps, %d port figures in %s" \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] $count $path]
}
