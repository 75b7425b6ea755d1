# expect: eco_near_sensor lies within 4.0 um of the sensor
# Bad floorplan for the top's floorplan check: a buffer added by an ECO and
# placed 1 um east of the sensor, inside its keep-out.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set sensor [$block findInst u_sensor]
set box [$sensor getBBox]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master eco_near_sensor]
$inst setLocation [expr { [$box xMax] + $dbu }] [expr { [$box yMin] + 5 * $dbu }]
$inst setPlacementStatus PLACED
write_db $::env(CASE_OUTPUT)
