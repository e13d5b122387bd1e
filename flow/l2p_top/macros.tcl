# ============================================================================
# macros.tcl : slice and directory SRAM placement
# ============================================================================
source $::env(PROJECT)/flow/lib/floorplan.tcl

set core  [[ord::get_db_block] getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set x_min [expr {[$core xMin] / double($dbu)}]
set x_max [expr {[$core xMax] / double($dbu)}]
set y_min [expr {[$core yMin] / double($dbu)}]
set y_max [expr {[$core yMax] / double($dbu)}]
set site  0.054

# ---- slices ---------------------------------------------------------------------
# West slices are mirrored so that every slice's pin edge faces the spine. The
# south pair sits on the core's south edge, the north pair 8 um above it, and
# the 15 um header above the north pair.
set slice    [[[ord::get_db_block] findInst u_slice_nw] getMaster]
set slice_w  [expr {[$slice getWidth] / double($dbu)}]
set slice_h  [expr {[$slice getHeight] / double($dbu)}]
set channel  8.0
set west_x   $x_min
set east_x   [expr {$x_max - $slice_w}]
set south_y  $y_min
set north_y  [expr {$y_min + $slice_h + $channel}]

foreach {name x y orient} [list \
    u_slice_sw $west_x $south_y MY \
    u_slice_se $east_x $south_y R0 \
    u_slice_nw $west_x $north_y MY \
    u_slice_ne $east_x $north_y R0] {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "no slice instance $name in the netlist"
  }
  place_macro -macro_name $name -location [list [snap $x $site] $y] -orientation $orient
}

# ---- plain channels ---------------------------------------------------------------
# The channels between the north and south slices of a column hold wires only:
# rows that cross a channel keep just their part in the spine.
set block      [ord::get_db_block]
set spine_west [expr {round(($west_x + $slice_w) * $dbu)}]
set spine_east [expr {round($east_x * $dbu)}]
set gap_low    [expr {round(($south_y + $slice_h) * $dbu)}]
set gap_high   [expr {round($north_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $gap_low || [$box yMin] >= $gap_high} {
    continue
  }
  set name    [$row getName]
  set row_site [$row getSite]
  set orient  [$row getOrient]
  set pitch   [$row getSpacing]
  lassign [$row getOrigin] x y
  set first   [expr {int(ceil(double($spine_west - $x) / $pitch))}]
  set count   [expr {int(floor(double($spine_east - $x) / $pitch)) - $first}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [expr {$x + $first * $pitch}] $y $orient HORIZONTAL $count $pitch
}

# ---- directory SRAMs ------------------------------------------------------------------
# One column of five against the spine's east side, centred on the die, pins
# (west edge, R0) facing the spine's logic strip. Two rows between SRAMs keep
# the snapped positions apart.
set directory [macros_of fakeram_256x64]
set sram_w    16.720
set sram_h    42.000
set halo      1.080
set pitch     [expr {$sram_h + 0.540}]
set column_h  [expr {[llength $directory] * $pitch - 0.540}]
set column_x  [expr {$spine_east / double($dbu) - $halo - $sram_w}]
set column_y  [expr {($y_min + $y_max - $column_h) / 2.0}]

set index 0
foreach inst [lreverse $directory] {
  set y [expr {$column_y + $index * $pitch}]
  place_macro -macro_name $inst -location [list [snap $column_x $site] [snap $y 0.270 $y_min]] -orientation R0
  incr index
}

puts [format "spine %.2f to %.2f um, directory column at x %.2f, y %.2f to %.2f" \
  [expr {$spine_west / double($dbu)}] [expr {$spine_east / double($dbu)}] $column_x $column_y [expr {$column_y + $column_h}]]
