# ============================================================================
# split_pins.tcl : kept wires that would stop an ECO's detailed route
# ============================================================================
# The detailed router splits a wire where it crosses the edge of one of its
# routing windows. Where that edge runs through a pin, the routed database
# keeps a wire point inside the pin that is no access point of it, and a later
# detailed route on that database, in a pass whose window starts at that edge,
# finds the pin touched but none of its access points inside the window: it
# stops with DRT-1231. An ECO round therefore unroutes the nets with such a
# point, as well as the nets it changed.

# Points of a routed wire, each {x y layer}: path points on their layer, and
# vias on both of theirs.
proc split_pins_wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set layer NULL
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      set last [lrange [$decoder getPoint] 0 1]
      lappend points [list {*}$last [$layer getName]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      set last [lrange [$decoder getPoint_ext] 0 1]
      lappend points [list {*}$last [$layer getName]]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$op == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {[llength $last]} {
        lappend points [list {*}$last [$bottom getName]] [list {*}$last [$top getName]]
      }
      if {[$layer getName] eq [$bottom getName]} {
        set layer $top
      } else {
        set layer $bottom
      }
    }
  }
  return $points
}

# Names of the nets whose wire has a point inside one of the net's own cell
# pins that is no access point of that pin. The access points are those that
# the last detailed route stored, relative to the cell's placement point.
proc split_pin_nets {block} {
  set access [dict create]
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin eq "NULL"} continue
    set key [[$mpin getMaster] getName]/[[$mpin getMTerm] getName]
    lassign [$ap getPoint] x y
    dict set access $key [list $x $y [[$ap getLayer] getName]] 1
  }
  set nets {}
  set pins 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {![dict exists $access $key]} continue
      if {![llength $points]} {
        set points [lsort -unique [split_pins_wire_points $wire]]
      }
      lassign [$inst getOrigin] ox oy
      lassign [$inst getLocation] lx ly
      set stray 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set name [$layer getName]
        foreach point $points {
          lassign $point x y on
          if {$on ne $name || $x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} continue
          if {[dict exists $access $key [list [expr {$x - $ox}] [expr {$y - $oy}] $on]]} continue
          if {[dict exists $access $key [list [expr {$x - $lx}] [expr {$y - $ly}] $on]]} continue
          set stray 1
        }
      }
      if {$stray} {
        incr pins
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "split_pins: $pins pins hold a wire point that is no access point, on [llength $nets] nets"
  return $nets
}
