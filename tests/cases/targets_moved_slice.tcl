# ============================================================================
# targets_moved_slice.tcl : slice raised and east slice mirrored
# ============================================================================
# level: top
# expect: FAIL  channel u_slice_sw to u_slice_nw
# expect: FAIL  orientation u_slice_se
read_db $::env(ODB)
set block [ord::get_db_block]

# North-west slice 4 um higher: a 12 um channel
set slice [$block findInst u_slice_nw]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y + 4 * [$block getDbUnitsPerMicron]}]

# South-east slice mirrored like a west one, in the same place
set slice [$block findInst u_slice_se]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setOrient MY
$slice setLocation $x $y

write_db $::env(OUT)
