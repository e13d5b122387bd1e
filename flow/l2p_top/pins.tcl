# ============================================================================
# pins.tcl : top pins, north and south edges
# ============================================================================
source $::env(PROJECT)/flow/lib/floorplan.tcl

# ---- tracks and straps ----------------------------------------------------------
# Layer: track offset, pitch, pin width. Pins use every fourth M5 track and
# every third M7 track, and stay off the supply straps of both (pdn.tcl).
set tracks [dict create M5 {0.012 0.192 0.024} M7 {0.016 0.192 0.032}]
set core   [[ord::get_db_block] getCoreArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set straps [dict create \
  M5 [list [expr {$core_x + 0.300 - 0.048}] 5.40 0.500] \
  M7 [list [expr {$core_x + 2.000 - 0.064}] 10.80 1.400]]

# ---- north edge, west to east ---------------------------------------------------
# Requests, AXI write, then clock, reset and scan entry on the spine's centre
# line, AXI read and AHB. The pins span the middle half of the edge, so those
# over a slice column reach the spine through the 15 um header.
set requests  [block_ports {req_*}]
set axi_write [concat [block_ports {m_axi_aw*}] [block_ports {m_axi_w*}] [block_ports {m_axi_b*}]]
set centre    [concat [block_ports {scan_in*}] [block_ports {scan_en test_mode}] \
                      [block_ports {rst_n}] [block_ports {clk}]]
set axi_read  [concat [block_ports {m_axi_ar*}] [block_ports {m_axi_r*}]]
set fabric    [concat [block_ports {hclk hresetn}] [block_ports {ahb_*}]]
set north     [concat $requests $axi_write $centre $axi_read $fabric]

# ---- south edge -----------------------------------------------------------------
set south     [concat [block_ports {rsp_*}] [block_ports {scan_out*}]]

set placed [llength [concat $north $south]]
set ports  [llength [block_ports {*}]]
if {$placed != $ports} {
  error "pins.tcl places $placed of $ports ports"
}

# ---- placement ------------------------------------------------------------------
# The span is placed so that the clock pin falls near the die's centre line.
set die    [[ord::get_db_block] getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set before [llength [concat $requests $axi_write $centre]]
set span   140.0
set west   [expr {$middle - $span * ($before - 0.5) / [llength $north]}]
place_edge_pins $north top $west [expr {$west + $span}] {M5 M7} $tracks $straps
place_edge_pins $south bottom [expr {$middle - 30.0}] [expr {$middle + 30.0}] {M5 M7} $tracks $straps
