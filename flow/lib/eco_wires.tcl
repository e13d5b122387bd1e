# ============================================================================
# eco_wires.tcl : the wires that an ECO round takes off before routing
# ============================================================================
# Sourced by the ECO rounds of both levels. By default every signal net loses
# its wires and is routed again from its global route. With ECO_KEEP_WIRES=1
# only the changed nets (CHANGED, a dict keyed by net name) lose theirs, with
# the nets whose kept wires would stop the detailed router (split_pins.tcl);
# every other wire stays, and with it its extracted parasitics.
#
# The default stays the whole route because, with this detailed router, a
# route that keeps the unchanged wires was not cheaper: every pass visits
# every routing window of the die and marks every kept wire there, and the
# passes took as long as or longer than a whole route's (run record of 2026-12-22, sixth
# pass, section 3).

source [file join [file dirname [info script]] split_pins.tcl]

proc eco_unroute {block changed} {
  set keep [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
  set unroute [dict create]
  if {$keep} {
    set unroute $changed
    foreach name [split_pin_nets $block] {
      dict set unroute $name 1
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$keep && ![dict exists $unroute [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  if {$keep} {
    puts "eco_wires: [dict size $changed] nets changed; $unrouted nets lost their wires, the rest keep theirs"
  } else {
    puts "eco_wires: [dict size $changed] nets changed; every signal net routed again ($unrouted nets)"
  }
  return $unrouted
}
