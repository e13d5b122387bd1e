# ============================================================================
# eco_route.tcl : detailed routing after the top ECO
# ============================================================================
# Environment: OUT (eco.tcl's output folder).
# Writes OUT/6_1_fill.odb, which the flow finishes as a fill database.

if {![file exists $::env(OUT)/eco_global.odb]} {
  puts "eco_route.tcl: the round needs no routing"
  exit
}
read_db $::env(OUT)/eco_global.odb
read_guides $::env(OUT)/eco.guide

# ---- nets to route ------------------------------------------------------------------------
# eco.tcl unrouted the changed nets only; the router keeps every other wire.
# With ECO_REROUTE_ALL set (the make rule's second attempt after DRT-1231),
# every signal net loses its wires and is routed again from its guide.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco_route.tcl: every signal net routed again ($unrouted nets)"
}
set start [clock seconds]
detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1
puts "eco_route.tcl: detailed route [expr {[clock seconds] - $start}] s"

# ---- fill and supplies ----------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement
global_connect

write_db $::env(OUT)/6_1_fill.odb
