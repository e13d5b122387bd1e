# ============================================================================
# check_flow.tcl : constraints, macros and supplies of a placed level
# ============================================================================
# Environment: LEVEL, ODB, SDC (one mode), LIBS, FULL; or LEVEL, ODB, GRID=1.
# Fails on a name in the SDC that matches nothing. With FULL=1 (the functional
# mode) also on an unconstrained endpoint or any other check_setup finding, an
# illegal macro, or a supply pin that is not on its net. In shift, OpenSTA
# passes no edge through a clock gate whose test enable is held at 1, so gated
# registers would read as unclocked there. With GRID=1 it checks the power grid
# of the floorplan database, whose cells (taps and macros) stand legally.

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# ---- power grid of the floorplan ---------------------------------------------------
if {[info exists ::env(GRID)] && $::env(GRID)} {
  read_db $::env(ODB)
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
  if {$failures} {
    puts "check_flow $::env(LEVEL) grid: FAIL ($failures)"
    exit 1
  }
  puts "check_flow $::env(LEVEL) grid: PASS"
  exit 0
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- names that match nothing ----------------------------------------------------
# Each query that an SDC makes is repeated here and must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "[info script]: COMMAND $args matches nothing"
    }
    return $found
  }]
}

read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

if {!$::env(FULL)} {
  if {$failures} {
    puts "check_flow $::env(LEVEL) $::env(SDC): FAIL ($failures)"
    exit 1
  }
  puts "check_flow $::env(LEVEL) $::env(SDC): PASS"
  exit 0
}

# ---- unconstrained endpoints and the rest of check_setup ----------------------------
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  fail "$::env(SDC): [lindex $error 0]"
  foreach object [lrange $error 1 20] {
    puts "  $object"
  }
}

# ---- macros ---------------------------------------------------------------------
set die  [$block getDieArea]
set grid [expr {max(1, int(round([[ord::get_db_tech] getManufacturingGrid])))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# ---- supplies -------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}
# ---- verdict --------------------------------------------------------------------
if {$failures} {
  puts "check_flow $::env(LEVEL) $::env(SDC): FAIL ($failures)"
  exit 1
}
puts "check_flow $::env(LEVEL) $::env(SDC): PASS"
