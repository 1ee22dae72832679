# A top with u_slice1 moved 6 um east, which widens its west channel to about 15 um;
# scripts/check_channels.py must fail that channel.

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set slice [$block findInst u_slice1]
set location [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[lindex $location 0] + 6 * [$block getDbUnitsPerMicron]}] [lindex $location 1]
$slice setPlacementStatus FIRM
write_db $::env(BAD_TARGET)
