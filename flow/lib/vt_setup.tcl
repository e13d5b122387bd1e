# ============================================================================
# vt_setup.tcl : setup repair on a routed database by threshold swaps alone
# ============================================================================
# Environment: ODB, OUT, SLOW_LIBS, FAST_LIBS, SLOW_SPEF, FAST_SPEF, SDC, VT
# (target flavour, L), MARGIN (ps of setup slack to reach), PATHS (paths read
# each round), ROUNDS.
# Writes OUT/6_1_fill.odb, which the flow finishes as a fill database.
#
# Every data cell on a path that misses setup at the slow corner by less than
# MARGIN takes the same cell in the faster flavour. The flavours share one
# layout apart from the threshold implant, so no wire moves and nothing is
# routed again. Clock-tree cells are left alone, so the tree's balance stays.
# Hold at the fast corner is reported before and after; a swap that breaks it
# is taken back.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set vt $::env(VT)
set margin $::env(MARGIN)
set paths $::env(PATHS)
set rounds $::env(ROUNDS)

# Worst slack in ps (the timer's own unit is the second).
proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
puts [format "vt_setup.tcl: before: setup %.2f ps, hold %.2f ps" [worst max] [worst min]]

# Cells on the tree: every instance that drives a clock net.
set tree {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      dict set tree [[$pin getInst] getName] 1
    }
  }
}

set swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
  set found 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count $paths -endpoint_path_count 1 -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $tree $name] || [dict exists $swapped $name]} continue
      set ref [get_property $inst ref_name]
      if {![regsub {_ASAP7_75t_R$} $ref "_ASAP7_75t_$vt" new]} continue
      set master [$db findMaster $new]
      set old [$db findMaster $ref]
      if {$master eq "NULL" || [$master getWidth] != [$old getWidth]} continue
      set fast_lib [lindex [get_lib_cells -quiet */$new] 0]
      if {$fast_lib eq ""} continue
      replace_cell $inst $new
      dict set swapped $name $ref
      incr found
    }
  }
  puts [format "vt_setup.tcl: round %d: %d cells swapped, setup %.2f ps, hold %.2f ps" $round $found [worst max] [worst min]]
  if {!$found || [worst max] >= $margin} break
}

# A swap on a path that now misses hold goes back.
set undone 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -corner fast] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $swapped $name]} continue
    replace_cell [get_cells $name] [dict get $swapped $name]
    dict unset swapped $name
    incr undone
  }
}
puts [format "vt_setup.tcl: %d swaps taken back for hold; %d cells swapped in all" $undone [dict size $swapped]]
puts [format "vt_setup.tcl: after: setup %.2f ps, hold %.2f ps" [worst max] [worst min]]
foreach name [lsort [dict keys $swapped]] {
  puts "vt_setup.tcl: swapped $name [dict get $swapped $name]"
}
if {![dict size $swapped]} {
  puts "vt_setup.tcl: ERROR nothing swapped"
  exit 1
}
write_db $::env(OUT)/6_1_fill.odb
