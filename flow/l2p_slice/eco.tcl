# ============================================================================
# eco.tcl : timing ECO on the routed slice
# ============================================================================
# Environment: ODB, OUT, SLOW_LIBS, FAST_LIBS, L2P_SDC, DONT_USE.
# Writes OUT/6_1_fill.odb, which the flow finishes as a fill database.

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
set spef $::env(OUT)/eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
read_sdc $::env(L2P_SDC)
set_propagated_clock [all_clocks]

# ---- what is left ----------------------------------------------------------------
proc report_left {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "eco.tcl: $electrical slew, capacitance and fanout violations"
  return [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $electrical > 0}]
}
if {![report_left]} {
  puts "eco.tcl: nothing left to repair"
  exit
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

# ---- edits ------------------------------------------------------------------------------
source $::env(PROJECT)/flow/l2p_slice/route.tcl
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup_margin 10 -hold_margin 10 -verbose

detailed_placement
check_placement -verbose

# ---- wires of changed nets ----------------------------------------------------------------
set after [net_pins $block]
set changed 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco.tcl: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1

# ---- fill and supplies ----------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement
global_connect

write_db $::env(OUT)/6_1_fill.odb

# ---- timing after the ECO ---------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)/eco_after.spef
read_spef -corner slow $::env(OUT)/eco_after.spef
read_spef -corner fast $::env(OUT)/eco_after.spef
report_left
