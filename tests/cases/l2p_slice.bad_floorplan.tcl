# ============================================================================
# l2p_slice.bad_floorplan.tcl : placed slice broken in three known ways
# ============================================================================
# Environment: ODB (placed slice), OUT. The floorplan check must fail on OUT:
# data way 0 turns to R0, req_valid moves to the east edge, and a standard cell
# moves into the keep-out of data way 1.

read_db $::env(ODB)
set block [ord::get_db_block]

set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways $inst
  }
}
set ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ways]

# ---- wrong orientation --------------------------------------------------------
set way [lindex $ways 0]
$way setPlacementStatus PLACED
$way setOrient R0

# ---- pin on the wrong edge --------------------------------------------------------
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name req_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] 60.012] \
  -pin_size {0.240 0.024} -force_to_die_boundary

# ---- cell inside a keep-out -------------------------------------------------------
set keep [[lindex $ways 1] getBBox]
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$keep xMin] - 300}] [expr {[$keep yMin] + 2700}]
    break
  }
}

write_db $::env(OUT)
