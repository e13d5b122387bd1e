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

# ---- every signal net --------------------------------------------------------------------
# eco.tcl destroyed the wires of every signal net, so the router reads all
# guides, as in a whole detailed route.
detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1

# ---- fill and supplies ----------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement
global_connect

write_db $::env(OUT)/6_1_fill.odb
