# expect: clkbuf_[^ ]* lies within 4.0 um of the sensor
# Bad floorplan for the top's floorplan check: a buffer of the clock tree
# moved 1 um east of the sensor, inside its keep-out. Needs a database with
# its clock tree.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set sensor [$block findInst u_sensor]
set box [$sensor getBBox]
set dbu [$block getDbUnitsPerMicron]
set moved ""
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set moved $inst
    break
  }
}
if { $moved == "" } {
  puts "no clock buffer in $::env(CASE_INPUT)"
  exit 1
}
$moved setPlacementStatus PLACED
$moved setLocation [expr { [$box xMax] + $dbu }] [expr { [$box yMin] + 5 * $dbu }]
puts "moved [$moved getName]"
write_db $::env(CASE_OUTPUT)
