# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================
# Environment: LEVEL, ODB (legally placed), CONFIG.

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}
proc note {message} {
  puts "  $message"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---- targets ----------------------------------------------------------------------
# Utilization counts cells, taps and macros at their LEF size over the core. The
# slice's 53% is judged routed; placed, it must leave room for the tree, repair
# and hold buffers. Every chain holds at most 2000 flops.
set targets [dict create \
  l2p_slice [dict create util {0.45 0.53} aspect {1.28 1.32} top_layer M6 \
               pin_edge left pin_layers {M4 M6} \
               north {req_* dir_* ar_* fill_*} south {rsp_* wt_*} \
               orient {fakeram_256x128 {MY R0 MY R0} fakeram7_64x28 {MY R0 MY R0}} \
               halo 1.08 chains 4 chain_max 2000] \
  l2p_top   [dict create util {0.0 1.0} aspect {1.10 1.25} top_layer M7 \
               pin_edge {top bottom} pin_layers {M5 M7} \
               north {req_* m_axi_* ahb_* clk rst_n hclk hresetn scan_in* scan_en test_mode} \
               south {rsp_* scan_out*} \
               orient {l2p_slice {R0 MY R0 MY} fakeram_256x64 {R0 R0 R0 R0 R0}} channel 10.0 \
               halo 1.08 chains 22 chain_max 2000]]
set target [dict get $targets $::env(LEVEL)]

# ---- outline and utilization --------------------------------------------------------
set width  [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$height / $width}]
lassign [dict get $target aspect] low high
note [format "outline %.2f x %.2f um, height/width %.3f" $width $height $aspect]
if {$aspect < $low || $aspect > $high} {
  fail [format "height/width %.3f outside %.2f to %.2f" $aspect $low $high]
}

set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[string match CORE* $type] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set util [expr {$used / $core_area}]
lassign [dict get $target util] low high
note [format "utilization %.1f%% of %.0f um2 core (%d cells)" [expr {100 * $util}] $core_area $cells]
if {$util < $low || $util > $high} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $util}] [expr {100 * $low}] [expr {100 * $high}]]
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
note [format "SLVT %.1f%% of cells" [expr {100 * $share}]]
if {$share > 0.25} {
  fail [format "SLVT %.1f%% of cells, over 25%%" [expr {100 * $share}]]
}

# ---- macros: orientation and keep-outs -------------------------------------------------
set macros {}
dict for {master orients} [dict get $target orient] {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts $inst
    }
  }
  set insts [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]
  if {[llength $insts] != [llength $orients]} {
    fail "[llength $insts] instances of $master, expected [llength $orients]"
  }
  foreach inst $insts orient $orients {
    if {$inst eq ""} {
      continue
    }
    lappend macros $inst
    note "[$inst getName] [$inst getOrient]"
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], expected $orient"
    }
  }
}

set halo [expr {round([dict get $target halo] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
note "$intruders cells inside macro keep-outs"

# ---- channels between slices -------------------------------------------------------------
# Between the north and south slice of each column; at most 10 um, and plain.
if {[dict exists $target channel]} {
  foreach column {{u_slice_nw u_slice_sw} {u_slice_ne u_slice_se}} {
    lassign $column north south
    set upper [[$block findInst $north] getBBox]
    set lower [[$block findInst $south] getBBox]
    set gap [expr {([$upper yMin] - [$lower yMax]) / $dbu}]
    note [format "channel %s to %s: %.2f um" $south $north $gap]
    if {$gap > [dict get $target channel]} {
      fail [format "channel between %s and %s is %.2f um, over %.1f" $south $north $gap [dict get $target channel]]
    }
    set cells 0
    foreach inst [$block getInsts] {
      if {![string match CORE* [[$inst getMaster] getType]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin] &&
          [$box xMin] < [$upper xMax] && [$box xMax] > [$upper xMin]} {
        incr cells
      }
    }
    if {$cells} {
      fail "$cells cells in the channel between $south and $north"
    }
  }
}

# ---- pins: sides, halves and layers -----------------------------------------------------
set mid [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side left }
      if {[$box xMax] >= [$die xMax]} { set side right }
      if {[$box yMax] >= [$die yMax]} { set side top }
      if {[$box yMin] <= [$die yMin]} { set side bottom }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set problem ""
      if {$side ni [dict get $target pin_edge]} {
        set problem "on the [expr {$side eq "" ? "inside" : $side}] edge"
      } elseif {$layer ni [dict get $target pin_layers]} {
        set problem "on $layer"
      } else {
        foreach pattern [dict get $target north] {
          if {[string match $pattern $name] && ($side eq "bottom" || ($side eq "left" && $y < $mid))} {
            set problem "not on the north half"
          }
        }
        foreach pattern [dict get $target south] {
          if {[string match $pattern $name] && ($side eq "top" || ($side eq "left" && $y >= $mid))} {
            set problem "not on the south half"
          }
        }
      }
      if {$problem ne ""} {
        incr misplaced
        if {$misplaced <= 10} {
          fail "pin $name $problem"
        }
      }
    }
  }
}
note "$misplaced pins misplaced"

# ---- routing layers -------------------------------------------------------------------
set top_layer [dict get $target top_layer]
set config [read [open $::env(CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> setting]} {
  fail "$::env(CONFIG) sets no MAX_ROUTING_LAYER"
} elseif {$setting ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $setting, expected $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# ---- scan chains ------------------------------------------------------------------------
# A chain is followed from scan_in[k] through each flop's SI and QN, across
# buffers and inverters (repair may split a QN net into several), to scan_out[k]. Chains are judged once the flow has
# stitched them, that is once some SI pin is driven by a port or a flop.
proc scan_next {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop [$iterm getInst]]
    }
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      return [list block [[$iterm getInst] findITerm "scan_out\[$bit\]"]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [scan_next [$out getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL" && [$net getSigType] ni {GROUND POWER}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set stitched 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set stitched 1
    }
  }
}

if {!$stitched} {
  note "$scan_flops scan flops; chains not stitched yet, so not judged"
} else {
  set chained 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set through 0
    set end ""
    while {$net ne "NULL"} {
      set next [scan_next $net]
      if {![llength $next]} {
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "block"} {
        incr through
        set net [$object getNet]
        continue
      }
      incr length
      if {$length > 100000} {
        break
      }
      set net [[$object findITerm QN] getNet]
    }
    if {!$length && !$through && $end eq ""} {
      continue
    }
    incr chains
    incr chained $length
    set via [expr {$through ? " and $through block chain" : ""}]
    note "chain scan_in\[$index\]: $length flops$via, ends at [expr {$end eq "" ? "nothing" : $end}]"
    if {$end ne "scan_out\[$index\]"} {
      fail "chain from scan_in\[$index\] ends at [expr {$end eq "" ? "no port" : $end}]"
    }
    if {$length > [dict get $target chain_max]} {
      fail "chain from scan_in\[$index\] holds $length flops, over [dict get $target chain_max]"
    }
  }
  note "$chained of $scan_flops scan flops in $chains chains"
  if {$chains != [dict get $target chains]} {
    fail "$chains scan chains, expected [dict get $target chains]"
  }
}

# ---- verdict ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan $::env(LEVEL): FAIL ($failures)"
  exit 1
}
puts "check_floorplan $::env(LEVEL): PASS"
