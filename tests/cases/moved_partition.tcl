# u_part1 moved 30 um south widens the channel below u_part0 to about 68 um
read_db $env(LAYOUT)
set block [ord::get_db_block]
set inst [$block findInst u_part1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 30 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus FIRM
write_db $env(BAD)
