# ============================================================================
# scan_swap.tcl : replace flops by their scan twins
# ============================================================================
# Sourced in the floorplan stage (POST_FLOORPLAN_TCL) on a flat database.
# SDFHx1..x3 compute QN = !(SE ? SI : D), as DFFHQNx1..x3 compute QN = !D, so
# each swap keeps its instance name, its nets and its polarity.

# ---- settings -----------------------------------------------------------------
proc scan_setting { name default } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}

set enable_name   [scan_setting SCAN_ENABLE_PORT scan_en]
set sync_patterns [scan_setting SCAN_SYNC_FIRST_STAGES {*sync_stage1* *reset_stage1*}]
set report_dir    [scan_setting REPORTS_DIR [pwd]]

set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set db    [ord::get_db]
set block [ord::get_db_block]

proc scan_matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Instances are destroyed and created again in the top module, which only a
# flat database allows.
if { [llength [$block getModInsts]] > 0 } {
  utl::error FLW 7406 "scan_swap: the database keeps its hierarchy (SYNTH_HIERARCHICAL = 1)"
}

# ---- scan enable net ----------------------------------------------------------
set enable_port [$block findBTerm $enable_name]
if { $enable_port == "NULL" } {
  utl::error FLW 7401 "scan_swap: no port $enable_name"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block $enable_name]
  $enable_port connect $enable_net
}

# ---- synchronizer stages --------------------------------------------------------
# Only the first stage of a synchronizer keeps its RTL name after flattening.
# Its later stage is the flop whose D the first stage drives through buffers
# or inverters alone.
proc scan_stage_successors { iterm } {
  set found {}
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return $found
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst   [$load getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      if { [[$load getMTerm] getName] == "D" } {
        lappend found $inst
      }
    } elseif { [regexp {^(INV|BUF|HB)} [$master getName]] } {
      lappend found {*}[scan_stage_successors [$inst getFirstOutput]]
    }
  }
  return $found
}

set flops {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if { ![[$inst getMaster] isBlock] } {
    lappend flops $inst
  }
}

set excluded {}
foreach inst $flops {
  if { [scan_matches_any [$inst getName] $sync_patterns] } {
    set later [scan_stage_successors [$inst getFirstOutput]]
    if { [llength $later] != 1 } {
      utl::error FLW 7402 "scan_swap: synchronizer stage [$inst getName] drives [llength $later] flops"
    }
    dict set excluded [$inst getName] 1
    dict set excluded [[lindex $later 0] getName] 1
  }
}

# ---- swap ---------------------------------------------------------------------
set swapped 0
set kept    0
foreach inst $flops {
  set name   [$inst getName]
  set master [$inst getMaster]
  regexp {^([^_]+)_(.*)$} [$master getName] -> cell suffix
  if { [dict exists $excluded $name] } {
    continue
  }
  if { [string match SDF* $cell] } {
    incr kept
    continue
  }
  if { ![dict exists $scan_twins $cell] } {
    utl::error FLW 7403 "scan_swap: flop $name is a $cell, which has no scan twin"
  }
  set twin [$db findMaster "[dict get $scan_twins $cell]_$suffix"]
  if { $twin == "NULL" } {
    utl::error FLW 7404 "scan_swap: no master [dict get $scan_twins $cell]_$suffix"
  }

  set d_net   [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net  [[$inst findITerm QN] getNet]
  if { $qn_net == "NULL" } {
    set qn_net [odb::dbNet_create $block "${name}_QN"]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  [$inst findITerm D]   connect $d_net
  [$inst findITerm CLK] connect $clk_net
  [$inst findITerm QN]  connect $qn_net
  [$inst findITerm SE]  connect $enable_net

  # SI stays on the flop's own QN until the stitch, so that no tie net of
  # thousands of pins pulls the global placement together.
  [$inst findITerm SI]  connect $qn_net
  incr swapped
}

# ---- clock gates ----------------------------------------------------------------
# Gated flops shift only if every gate opens on scan_en.
proc scan_from_port { net port } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    if { [$net getBTermCount] > 0 } {
      return [expr { [[lindex [$net getBTerms] 0] getName] == $port }]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return 0
}

set gates_fixed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set old_net [$se getNet]
  if { [scan_from_port $old_net $enable_name] } {
    continue
  }
  $se disconnect
  $se connect $enable_net
  incr gates_fixed
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [$old_net getBTermCount] == 0 } {
    set driver [lindex [$old_net getITerms] 0]
    if { [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
}

# ---- report -------------------------------------------------------------------
set report [open $report_dir/scan_swap.txt w]
puts $report "swapped      $swapped"
puts $report "already scan $kept"
puts $report "gates fixed  $gates_fixed"
puts $report "excluded     [dict size $excluded]"
foreach name [lsort [dict keys $excluded]] {
  puts $report "  $name"
}
close $report
utl::info FLW 7405 "scan_swap: $swapped flops swapped, $kept already scan,\
  [dict size $excluded] synchronizer flops left out, $gates_fixed clock gates put on $enable_name"
