# ============================================================================
# eco.tcl : timing and slew ECO on the routed top
# ============================================================================
# Environment: ODB, SPEF, OUT, SLOW_LIBS, FAST_LIBS, L2P_SDC, DONT_USE,
# SLICE_MEANS (slice_budget.tcl).
# Writes OUT/eco_global.odb and OUT/eco.guide for eco_route.tcl, or, with
# nothing to repair or threshold swaps alone, OUT/6_1_fill.odb.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# ---- extracted parasitics --------------------------------------------------------
# One SPEF, read for each corner: read once, it annotates only one of them.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(L2P_SDC)
set_propagated_clock [all_clocks]
# Scan ports' setup paths belong to shift mode (see clock.tcl).
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]

# The slice's timing model gives its pins no transition limit, while the cells
# behind them hold the kit's 320 ps. Flat timing of the fourth pass's first
# round read 786 ps at u_slice_sw/fill_data[99] (380 slice pins over 320 ps,
# all on long nets from the spine to the south slices), which slowed the
# slice's input hold buffer by some 200 ps and failed setup by 29.3 ps. Every
# pin without a Liberty limit is held to 320 ps here, as every cell pin is.
set_max_transition 320 [current_design]

# ---- the slices' port budgets -------------------------------------------------------
# Slice pins whose budget asks more than the slice's model take the budget
# while the round decides and repairs (slice_budget.tcl); 10 ps is the SDC's
# hold uncertainty, 5 ps the margin kept below each input budget and 10 ps
# below each output budget. With 5 ps on the outputs, the third round of the
# fourth pass left the dir_axi outputs of u_slice_nw 0.2 ps past their
# budget in flat timing on sign-off's parasitics: the hold buffers that the
# round adds are timed here by estimate only.
source $::env(PROJECT)/flow/l2p_top/slice_budget.tcl
report_budgets "routed"
set budget_inputs  [apply_input_budgets 5 15]
set budget_outputs [apply_output_budgets 10 10]

# ---- what is left ----------------------------------------------------------------
proc report_left {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew  [sta::max_slew_violation_count]
  set load  [sta::max_capacitance_violation_count]
  puts [format "eco.tcl: %s: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
    $label $setup $hold $slew $load]
  report_tns
  report_check_types -max_slew -violators
  return [expr {$setup < 0 || $hold < 0 || $slew + $load > 0}]
}
if {![report_left "routed"]} {
  puts "eco.tcl: nothing left to repair"
  write_db $::env(OUT)/6_1_fill.odb
  exit
}

# ---- slew by threshold swaps ---------------------------------------------------------------
# A driver that misses the slew limit takes the LVT flavour of its cell. The
# flavours share one layout apart from the implant, so no pin moves and no
# wire is routed again; with nothing else left the round ends here.
with_output_to_variable violators { report_check_types -max_slew -violators }
set swapped 0
foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_L name]} continue
  set faster [[ord::get_db] findMaster $name]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} continue
  $inst swapMaster $faster
  incr swapped
}
puts "eco.tcl: $swapped slew drivers swapped to LVT"
if {![report_left "threshold swaps"]} {
  write_db $::env(OUT)/6_1_fill.odb
  exit
}

# ---- setup by threshold swaps ----------------------------------------------------------------
# Setup misses that the LVT flavour of cells on their paths closes need no
# routing either: the eighth pass's first routed read missed setup on two
# endpoints of u_axi_master by 33.6 ps, and the round's repair closed both
# with two threshold swaps alone. Every RVT cell on each failing path (at
# most 100 endpoints, three times) takes its LVT flavour of the same width;
# with nothing else left the round ends here. (The resizer's own threshold
# swap stops here with signal 11 in the global router's callback, which has
# no routes to mark before the incremental global route starts.)
proc swap_path_cells {block} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {![regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_L name]} continue
      set faster [[ord::get_db] findMaster $name]
      if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} continue
      $inst swapMaster $faster
      incr swapped
    }
  }
  return $swapped
}
set setup_swaps 0
foreach attempt {1 2 3} {
  if {[sta::worst_slack_cmd max] >= 0} break
  incr setup_swaps [swap_path_cells $block]
}
puts "eco.tcl: $setup_swaps cells on failing setup paths swapped to LVT"
if {![report_left "setup threshold swaps"]} {
  write_db $::env(OUT)/6_1_fill.odb
  exit
}

# ---- hold misses inside the output budgets' margin -------------------------------------
# The 10 ps kept below each output budget covers the hold buffers that a
# repair adds, which the round times by estimate only. A routed read is
# extracted and adds nothing to estimate, so misses that the requirement
# without that margin meets are left, and the round needs no routing: the
# release run's first routed read missed hold by 1.9 ps on five capturing pins
# of slice outputs, all met without the margin, and the round's five hold
# buffers would have routed every net again. Flat timing judges
# the budgets themselves on sign-off's parasitics.
if {[sta::worst_slack_cmd max] >= 0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0} {
  release_output_budgets $budget_outputs
  set budget_outputs [apply_output_budgets 10 0]
  if {![report_left "output budgets without their margin"]} {
    write_db $::env(OUT)/6_1_fill.odb
    exit
  }
  release_output_budgets $budget_outputs
  set budget_outputs [apply_output_budgets 10 10]
}

# ---- connectivity before the edits ----------------------------------------------------
# A net is rerouted when any of its pins was added, removed, moved or resized.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend terms [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins $block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---- repair ---------------------------------------------------------------------------
source $::env(PROJECT)/flow/l2p_top/route.tcl
remove_fillers
global_route -start_incremental

# Slew first, with the margin of the flow's own repair, then setup and hold,
# with the slices' budgets still applied; the kit's delay cells are freed for
# hold, as in clock.tcl.
repair_design -slew_margin 15 -cap_margin 15
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -setup_margin 5 -hold_margin 5 -verbose
release_input_budgets $budget_inputs
release_output_budgets $budget_outputs
report_budgets "repaired"

# ---- legalise new and resized cells only -------------------------------------------------
# Cells that kept their master and place are locked, so legalisation moves
# only what repair added or resized, and few routed nets lose their pins.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ---- wires to route again -------------------------------------------------------------------
# Every signal net by default, the changed nets alone with ECO_KEEP_WIRES=1
# (flow/lib/eco_wires.tcl gives the reason for the default).
set after [net_pins $block]
set changed [dict create]
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  dict set changed $name 1
}
source $::env(PROJECT)/flow/lib/eco_wires.tcl
eco_unroute $block $changed

global_route -end_incremental

# ---- hand-over to the detailed router ---------------------------------------------------
# Detailed routing runs in a session of its own (eco_route.tcl): the timer's
# two corners and extracted parasitics held here would stay in memory beside
# the router's own data.
estimate_parasitics -global_routing
report_left "repaired, global-route parasitics"
report_budgets "repaired, global-route parasitics"

# The round's own estimate of what the next round reads: the same budgets
# applied again, as the next round applies them to its extracted database,
# so that the two figures compare like with like (the line above leaves the
# budgets out, and the seventh pass's +98.6 ps there stood against -29.3 ps
# read by the next round with them).
set budget_inputs  [apply_input_budgets 5 15]
set budget_outputs [apply_output_budgets 10 10]
report_left "repaired, global-route parasitics, with the budgets"
release_input_budgets $budget_inputs
release_output_budgets $budget_outputs
write_guides $::env(OUT)/eco.guide
write_db $::env(OUT)/eco_global.odb
