# ============================================================================
# macros.tcl : slice SRAM placement
# ============================================================================
source $::env(PROJECT)/flow/lib/floorplan.tcl

set core  [[ord::get_db_block] getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set x_min [expr {[$core xMin] / double($dbu)}]
set x_max [expr {[$core xMax] / double($dbu)}]
set y_min [expr {[$core yMin] / double($dbu)}]
set y_max [expr {[$core yMax] / double($dbu)}]
set site  0.054
set row   0.270

# ---- data ways ------------------------------------------------------------------
# Two facing pairs along the north edge, west to east: way 0 (MY) and way 1 (R0)
# around channel A, way 2 (MY) and way 3 (R0) around channel B. Way 3 is flush
# with the east edge and ways 1 and 2 stand back to back.
set data_ways [macros_of fakeram_256x128]
set data_w    16.720
set data_h    84.000
set west      10.800
set gap       2.160
set channel   [expr {($x_max - $x_min - 4 * $data_w - $west - $gap) / 2.0}]
set data_y    [expr {$y_min + floor(($y_max - $y_min - $data_h) / $row) * $row}]

set data_x [list \
  [expr {$x_min + $west}] \
  [expr {$x_min + $west + $data_w + $channel}] \
  [expr {$x_min + $west + 2 * $data_w + $channel + $gap}] \
  [expr {$x_max - $data_w}]]
set data_orient {MY R0 MY R0}

foreach inst $data_ways x $data_x orient $data_orient {
  place_macro -macro_name $inst -location [list [snap $x $site] $data_y] -orientation $orient
}

# ---- tag ways -------------------------------------------------------------------
# Each pair's two tag ways stand in its channel at the south end, next to the
# data ways' read pins, where the compare and the way select sit.
set tag_ways [macros_of fakeram7_64x28]
set tag_w    14.630
set tag_h    6.000
set tag_gap  1.080

set channel_x [list \
  [expr {[lindex $data_x 0] + $data_w}] \
  [expr {[lindex $data_x 2] + $data_w}]]

foreach inst $tag_ways way {0 1 2 3} {
  set left [lindex $channel_x [expr {$way / 2}]]
  set x    [expr {$left + ($channel - $tag_w) / 2.0}]
  set y    [expr {$data_y + $row + ($way % 2) * ($tag_h + $tag_gap)}]
  set orient [expr {$way % 2 ? "R0" : "MY"}]
  place_macro -macro_name $inst -location [list [snap $x $site] [snap $y $row $y_min]] -orientation $orient
}

puts "slice macros: channel [format %.2f $channel] um, data ways at y [format %.2f $data_y]"
