# expect: drivers that a chain can pass
# The scan input of the first scan flop is tied low, which cuts its chain.
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

if { ![regexp -indices {\n\s*SDFH\w+\s+(\\\S+|\w+)\s*\(} $text flop flop_name] } {
  puts "no scan flop in $input"
  exit 1
}
set end [string first ";" $text [lindex $flop 1]]
set statement [string range $text [lindex $flop 1] $end]
if { [regsub {\.SI\([^)]*\)} $statement {.SI(1'b0)} statement] != 1 } {
  puts "scan flop has no SI connection"
  exit 1
}
puts "tying SI low on [string range $text {*}$flop_name]"
set text [string replace $text [lindex $flop 1] $end $statement]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
