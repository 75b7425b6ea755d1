# expect: global-route overflow in the spine band
# Routing blockages on M2 to M7 over the middle of the band leave its nets no
# tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [[$block findInst u_sensor] getBBox]
set x0 [expr { [$sensor xMax] + 4 * $dbu }]
set x1 [expr { $x0 + 16 * $dbu }]
set y0 [expr { [$sensor yMin] - 10 * $dbu }]
set y1 [expr { [$sensor yMax] + 10 * $dbu }]
foreach layer {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
}
