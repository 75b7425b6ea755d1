# expect: macro u_depth0.u_macro is MY, its pins do not face west
# Bad floorplan for the floorplan check: depth macro 0 mirrored, so that its
# pins face east into the back of depth macro 1.
read_db $::env(CASE_INPUT)
set inst [[ord::get_db_block] findInst u_depth0.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUTPUT)
