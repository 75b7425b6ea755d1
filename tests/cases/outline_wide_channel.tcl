# expect: channel between u_slice0 and u_slice2
# Bad top for the outline check, sourced after the database is read: u_slice0
# moved 3 um north, which widens the channel between the west slices to
# about 13 um.
set block [ord::get_db_block]
set inst [$block findInst u_slice0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr { $y + 3 * [$block getDbUnitsPerMicron] }]
$inst setPlacementStatus FIRM
