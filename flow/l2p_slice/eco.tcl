# ============================================================================
# eco.tcl : timing ECO on the routed slice
# ============================================================================
# Environment: ODB, SPEF, OUT, SLOW_LIBS, FAST_LIBS, L2P_SDC and DONT_USE.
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
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(L2P_SDC)
set_propagated_clock [all_clocks]

# ---- what is left ----------------------------------------------------------------
proc report_left {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  # The fanout count crashes this OpenSTA build, and nothing limits fanout.
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco.tcl: $electrical slew and capacitance violations"
  return [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $electrical > 0}]
}
# The clock edits below apply to every routed tree, so the round never ends
# here.
report_left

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

# ---- edits ------------------------------------------------------------------------------
source $::env(PROJECT)/flow/l2p_slice/route.tcl
remove_fillers
global_route -start_incremental

# ---- long clock leaves -------------------------------------------------------------------
source $::env(PROJECT)/flow/lib/clock_leaves.tcl
puts "eco.tcl: $::clock_leaves_split clock leaves split"

# ---- SRAM clock pins that share a leaf ------------------------------------------------------
# Each SRAM's clock pin joins the leaf nearest to it, so two tag SRAMs can land
# on one leaf. Their 50 fF then broke the 60 ps clock slew limit at TT on the
# leaf's register. Every SRAM after the first on a leaf gets a buffer of its
# own, fed from the leaf buffer's input so that the stage count stays.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set sram_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set srams {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} { lappend srams $pin }
  }
  foreach pin [lrange $srams 1 end] {
    set name clock_sram_$sram_split
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    $pin disconnect
    $pin connect $branch
    incr sram_split
  }
}
puts "eco.tcl: $sram_split SRAM clock pins on buffers of their own"

# ---- input capture clocks -----------------------------------------------------------------
# The clock gates of the seven input places hang straight off leaves of the
# register tree, so their registers, two fifths of the port registers, are
# clocked up to 72 ps before the port registers' mean at SS, where the port
# skew limit is 58.8 ps. Two small buffers ahead of each gate move them about
# 50 ps later. Their paths out have over 500 ps of setup slack.
set dbu [$block getDbUnitsPerMicron]
set delayed 0
foreach gate [$block getInsts] {
  if {![string match {u_input.g_place*.u_gate.u_icg} [$gate getName]]} continue
  lassign [$gate getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set load [$gate findITerm CLK]
  foreach stage {0 1} {
    set pin [get_pins [get_full_name [sta::find_instance [[$load getInst] getName]]]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name input_clock_delay_${delayed}_$stage
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
  incr delayed
}
puts "eco.tcl: $delayed input place clock gates delayed"

repair_design
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
# and routing every net again moves slack by up to 7 ps, so both keep 10 ps.
repair_timing -setup_margin 10 -hold_margin 10 -verbose

# ---- legalise new and resized cells only -------------------------------------------------
# Cells that kept their master and place are locked, so legalisation moves
# only what repair added or resized, and few routed nets lose their pins.
# New and resized cells keep one site to either side, so that they take no
# access point from a locked neighbour's pins.
set held {}
set edited {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    lappend edited $name
  }
}
if {[llength $edited]} {
  set_placement_padding -instances [get_cells $edited] -left 1 -right 1
}
detailed_placement
if {[llength $edited]} {
  set_placement_padding -instances [get_cells $edited] -left 0 -right 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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

# ---- detailed route --------------------------------------------------------------------
detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1

# ---- fill and supplies ----------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement
global_connect

write_db $::env(OUT)/6_1_fill.odb

# ---- timing after the ECO ---------------------------------------------------------------------
# Wires of the rerouted nets are estimated here; the flow's final report reads
# the extracted parasitics of the whole database.
estimate_parasitics -global_routing
report_left
