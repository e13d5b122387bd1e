# ============================================================================
# pins.tcl : slice pins, all on the west edge
# ============================================================================
source $::env(PROJECT)/flow/lib/floorplan.tcl

# ---- tracks and straps ----------------------------------------------------------
# Layer: track offset, pitch, pin width. Pins use every fourth M4 track and
# every third M6 track, and stay off the M6 supply straps (pdn.tcl).
set tracks [dict create M4 {0.012 0.192 0.024} M6 {0.016 0.192 0.032}]
set core   [[ord::get_db_block] getCoreArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y [expr {[$core yMin] / double($dbu)}]
set straps [dict create M6 [list [expr {$core_y + 0.513 - 0.064}] 5.4 0.800]]

# ---- groups ---------------------------------------------------------------------
# North half, top down: requests, fills, line fetches, directory. The middle
# band holds clock, reset, test and control. South half: responses, then
# write-through.
set north   [concat [block_ports {req_*}] [block_ports {fill_*}] \
                    [block_ports {ar_*}] [block_ports {dir_*}]]
set middle  [concat [block_ports {scan_in*}] [block_ports {clk rst_n scan_en test_mode}] \
                    [block_ports {inval_* idle evt_*}] [block_ports {scan_out*}]]
set south   [concat [block_ports {rsp_*}] [block_ports {wt_*}]]

set placed [llength [concat $north $middle $south]]
set ports  [llength [block_ports {*}]]
if {$placed != $ports} {
  error "pins.tcl places $placed of $ports ports"
}

# ---- placement ------------------------------------------------------------------
# The middle band is 10 um around the edge's midpoint; 2 um stay free at the corners.
set die    [[ord::get_db_block] getDieArea]
set top    [expr {[$die yMax] / double($dbu) - 2.0}]
set centre [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_edge_pins $north  left $top                      [expr {$centre + 5.0}] {M4 M6} $tracks $straps
place_edge_pins $middle left [expr {$centre + 5.0}]    [expr {$centre - 5.0}] {M4 M6} $tracks $straps
place_edge_pins $south  left [expr {$centre - 5.0}]    2.0                    {M4 M6} $tracks $straps
