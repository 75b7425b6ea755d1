# expect: SCAN SHIFT FAIL
# The test input of the first clock gate is tied low, so in shift its flops
# are clocked by the function enable alone.
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

if { ![regexp -indices {\n\s*ICG\w+\s+(\\\S+|\w+)\s*\(} $text gate gate_name] } {
  puts "no clock gate in $input"
  exit 1
}
set end [string first ";" $text [lindex $gate 1]]
set statement [string range $text [lindex $gate 1] $end]
if { [regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} statement] != 1 } {
  puts "clock gate has no SE connection"
  exit 1
}
puts "tying SE low on [string range $text {*}$gate_name]"
set text [string replace $text [lindex $gate 1] $end $statement]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
