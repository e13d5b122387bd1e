# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================
# Sourced after global placement (POST_GLOBAL_PLACE_TCL), once scan_swap.tcl
# has run and every pin is placed.

# ---- settings -----------------------------------------------------------------
proc scan_setting { name default } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}

if { ![info exists ::env(SCAN_CHAINS)] } {
  utl::error FLW 7410 "scan_stitch: SCAN_CHAINS is not set"
}
set chain_plan    $::env(SCAN_CHAINS)
set block_chains  [scan_setting SCAN_BLOCK_CHAINS {}]
set enable_name   [scan_setting SCAN_ENABLE_PORT scan_en]
set max_length    [scan_setting SCAN_MAX_LENGTH 2000]
set sync_patterns [scan_setting SCAN_SYNC_FIRST_STAGES {*sync_stage1* *reset_stage1*}]
set output_dir    [scan_setting SCAN_OUTPUT_DIR $::env(RESULTS_DIR)]

# The hook runs inside a procedure, so what the procedures below share is
# global.
set ::scan_in_name  scan_in
set ::scan_out_name scan_out
set ::scan_buffer   [scan_setting SCAN_BUFFER {BUFx2_ASAP7_75t_R A Y}]

set db    [ord::get_db]
set block [ord::get_db_block]

# ---- helpers --------------------------------------------------------------------
proc scan_fail { message } {
  utl::error FLW 7410 "scan_stitch: $message"
}

proc scan_port { name index } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$name\[$index\]"]
  if { $bterm == "NULL" } {
    scan_fail "no port $name\[$index\]"
  }
  return $bterm
}

proc scan_center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc scan_is_buffer { inst } {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_is_tie { inst } {
  string match TIE* [[$inst getMaster] getName]
}

# Removes a tie cell whose output no longer drives anything.
proc scan_drop_tie { inst } {
  set net [[$inst getFirstOutput] getNet]
  if { $net != "NULL" } {
    if { [llength [$net getITerms]] > 1 || [$net getBTermCount] > 0 } {
      return
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# Source of a clock pin: the input port reached back through clock gates,
# buffers and inverters, written !port behind an odd number of inverters.
proc scan_clock_root { net } {
  global scan_root_cache
  set start $net
  set inverted 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [info exists scan_root_cache($net)] } {
      set root $scan_root_cache($net)
      break
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set root [$bterm getName]
      }
    }
    if { [info exists root] } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [string match ICG* $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $cell] } {
      set net [[$inst getFirstInput] getNet]
    } elseif { [regexp {^(INV|CKINV)} $cell] } {
      set net [[$inst getFirstInput] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return ""
    }
  }
  if { ![info exists root] } {
    return ""
  }
  if { $inverted } {
    set root [expr { [string match !* $root] ? [string range $root 1 end] : "!$root" }]
  }
  set scan_root_cache($start) $root
  return $root
}

# Net that an input port's loads hang on: the port net, or the output of
# the buffer that the flow put on the port.
proc scan_port_net { bterm } {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]] } {
    return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# Net that the first cell of chain index loads. The port must drive nothing
# else.
proc scan_input_net { index } {
  set in_name $::scan_in_name
  set net [scan_port_net [scan_port $in_name $index]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      scan_fail "$in_name\[$index\] already drives logic"
    }
  }
  return $net
}

# Makes source drive port out_name[index] through a buffer, in place of the
# tie-off that synthesis left there.
proc scan_drive_output { index source } {
  set out_name $::scan_out_name
  lassign $::scan_buffer buffer_cell buffer_in buffer_out
  set block [ord::get_db_block]
  set bterm [scan_port $out_name $index]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]

  if { $driver != "NULL" && [scan_is_buffer [$driver getInst]] } {
    set buffer [$driver getInst]
    set input [$buffer getFirstInput]
    set old [$input getNet]
    set old_driver [$old getFirstOutput]
    if { $old_driver == "NULL" || ![scan_is_tie [$old_driver getInst]] } {
      scan_fail "$out_name\[$index\] is driven by logic already"
    }
    $input disconnect
    $input connect $source
    scan_drop_tie [$old_driver getInst]
    return [$buffer getName]
  }

  if { $driver != "NULL" } {
    if { ![scan_is_tie [$driver getInst]] } {
      scan_fail "$out_name\[$index\] is driven by logic already"
    }
    if { [llength [$net getITerms]] > 1 || [$net getBTermCount] > 1 } {
      $bterm disconnect
      set net [odb::dbNet_create $block "${out_name}_$index"]
      $bterm connect $net
    } else {
      $driver disconnect
      scan_drop_tie [$driver getInst]
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master "${out_name}_buffer_$index"]
  [$buffer findITerm $buffer_in] connect $source
  [$buffer findITerm $buffer_out] connect $net

  set core [$block getCoreArea]
  lassign [scan_center [$bterm getBBox]] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer getName]
}

# Port reached back from net through buffers, or empty
proc scan_trace_in { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![scan_is_buffer [$driver getInst]] } {
      return ""
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return ""
}

# Port reached forward from net through buffers, or empty
proc scan_trace_out { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]] } {
        set next [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Boustrophedon order: lanes cut across axis (0 = x, 1 = y), taken in
# direction step, with items alternating along the other axis in each lane.
proc scan_snake { items axis step first_up } {
  if { [llength $items] == 0 } {
    return {}
  }
  set other [expr { 1 - $axis }]
  set low  [lindex [lsort -integer -index [expr { $axis + 1 }] $items] 0 [expr { $axis + 1 }]]
  set high [lindex [lsort -integer -index [expr { $axis + 1 }] $items] end [expr { $axis + 1 }]]
  set lo2  [lindex [lsort -integer -index [expr { $other + 1 }] $items] 0 [expr { $other + 1 }]]
  set hi2  [lindex [lsort -integer -index [expr { $other + 1 }] $items] end [expr { $other + 1 }]]
  set area [expr { max(1.0, double($high - $low + 1) * ($hi2 - $lo2 + 1)) }]
  set lane [expr { max(1, int(2.0 * sqrt($area / [llength $items]))) }]

  set lanes [dict create]
  foreach item $items {
    set key [expr { ([lindex $item [expr { $axis + 1 }]] - $low) / $lane }]
    dict lappend lanes $key $item
  }
  set keys [lsort -integer [dict keys $lanes]]
  if { $step < 0 } {
    set keys [lreverse $keys]
  }
  set order {}
  set up $first_up
  foreach key $keys {
    set sorted [lsort -integer -index [expr { $other + 1 }] [dict get $lanes $key]]
    if { !$up } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set up [expr { !$up }]
  }
  return $order
}

# Hop length of an order that starts and ends at two pins
proc scan_length { order start end } {
  lassign $start px py
  set length 0
  foreach item [concat $order [list [list {} {*}$end]]] {
    lassign $item inst x y
    set length [expr { $length + abs($x - $px) + abs($y - $py) }]
    set px $x
    set py $y
  }
  return $length
}

# Orders one chain's flops from its input pin to its output pin: the shortest
# boustrophedon along either axis, straight through, or out along one half
# and back along the other when both pins sit on one side.
proc scan_order { items start end } {
  set best {}
  set best_length -1
  foreach axis {0 1} {
    set other [expr { 1 - $axis }]
    set sorted [lsort -integer -index [expr { $other + 1 }] $items]
    set half [expr { [llength $sorted] / 2 }]
    set halves [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
    foreach step {1 -1} {
      foreach up {0 1} {
        set candidates [list [scan_snake $items $axis $step $up]]
        foreach out_half {0 1} {
          set out [scan_snake [lindex $halves $out_half] $axis $step $up]
          foreach back_up {0 1} {
            set back [scan_snake [lindex $halves [expr { 1 - $out_half }]] $axis [expr { -$step }] $back_up]
            lappend candidates [concat $out $back]
          }
        }
        foreach order $candidates {
          set length [scan_length $order $start $end]
          if { $best_length < 0 || $length < $best_length } {
            set best $order
            set best_length $length
          }
        }
      }
    }
  }
  return $best
}

set in_name  $::scan_in_name
set out_name $::scan_out_name

# ---- scan flops by clock --------------------------------------------------------
set enable_port [$block findBTerm $enable_name]
if { $enable_port == "NULL" || [$enable_port getNet] == "NULL" } {
  scan_fail "no net on port $enable_name"
}
set enable_net [scan_port_net $enable_port]

set groups [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  if { ![string match SDF* [$master getName]] } {
    incr plain_flops
    continue
  }
  if { ![$inst isPlaced] } {
    scan_fail "[$inst getName] is not placed"
  }
  if { [scan_matches_any [$inst getName] $sync_patterns] } {
    scan_fail "synchronizer stage [$inst getName] is a scan flop"
  }
  set se [$inst findITerm SE]
  if { [scan_trace_in [$se getNet]] != $enable_name } {
    $se disconnect
    $se connect $enable_net
  }
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { $clock == "" } {
    scan_fail "clock of [$inst getName] does not trace to a port"
  }
  lassign [scan_center [$inst getBBox]] x y
  dict lappend groups $clock [list $inst $x $y]
}

# ---- chains per clock -------------------------------------------------------------
set plan [dict create]
foreach entry $chain_plan {
  lassign [split $entry :] index clock
  dict lappend plan $clock $index
}
foreach clock [dict keys $groups] {
  if { ![dict exists $plan $clock] } {
    scan_fail "[llength [dict get $groups $clock]] scan flops on $clock, which has no chain"
  }
}

set chains [dict create]
dict for {clock indices} $plan {
  if { ![dict exists $groups $clock] } {
    scan_fail "chains [join $indices ,] on $clock, which has no scan flop"
  }
  set items [dict get $groups $clock]
  set count [llength $indices]

  # Cut the flops into bands along the axis on which the input pins spread.
  set pins {}
  foreach index $indices {
    set bterm [scan_port $in_name $index]
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      scan_fail "$in_name\[$index\] is not placed"
    }
    lappend pins [list $index {*}[scan_center [$bterm getBBox]]]
  }
  set by_x [lsort -integer -index 1 $pins]
  set by_y [lsort -integer -index 2 $pins]
  set spread_x [expr { [lindex $by_x end 1] - [lindex $by_x 0 1] }]
  set spread_y [expr { [lindex $by_y end 2] - [lindex $by_y 0 2] }]
  if { $spread_x > $spread_y } {
    set pins $by_x
    set items [lsort -integer -index 1 $items]
  } else {
    set pins $by_y
    set items [lsort -integer -index 2 $items]
  }

  set total [llength $items]
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { $i * $total / $count }]
    set last  [expr { ($i + 1) * $total / $count - 1 }]
    set index [lindex $pins $i 0]
    set start [lrange [lindex $pins $i] 1 2]
    set end [scan_center [[scan_port $out_name $index] getBBox]]
    set order [scan_order [lrange $items $first $last] $start $end]
    if { [llength $order] > $max_length } {
      scan_fail "chain $index on $clock holds [llength $order] flops, over $max_length"
    }
    dict set chains $index [dict create clock $clock order $order]
  }
}

# ---- stitch -----------------------------------------------------------------------
set wire_length [dict create]
dict for {index chain} $chains {
  set net [scan_input_net $index]
  set length 0
  lassign [scan_center [[scan_port $in_name $index] getBBox]] px py
  foreach item [dict get $chain order] {
    lassign $item inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set length [expr { $length + abs($x - $px) + abs($y - $py) }]
    set px $x
    set py $y
  }
  dict set chains $index buffer [scan_drive_output $index $net]
  dict set wire_length $index [expr { double($length) / [$block getDbUnitsPerMicron] }]
}

# ---- chains through blocks ----------------------------------------------------------
# A hardened block brings its own chains. Its scan pins must reach the ports
# whose indices start at the block's first index.
set through [dict create]
foreach entry $block_chains {
  lassign [split $entry :] name first
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    scan_fail "no block instance $name"
  }
  if { [scan_trace_in [[$inst findITerm $enable_name] getNet]] != $enable_name } {
    scan_fail "$name/$enable_name does not come from port $enable_name"
  }
  for { set k 0 } { [$inst findITerm "$in_name\[$k\]"] != "NULL" } { incr k } {
    set index [expr { $first + $k }]
    set pin_in [$inst findITerm "$in_name\[$k\]"]
    set pin_out [$inst findITerm "$out_name\[$k\]"]
    set source [scan_trace_in [$pin_in getNet]]
    if { $source == "" } {
      set old [$pin_in getNet]
      $pin_in disconnect
      $pin_in connect [scan_input_net $index]
      if { $old != "NULL" && [$old getFirstOutput] != "NULL" && [scan_is_tie [[$old getFirstOutput] getInst]] } {
        scan_drop_tie [[$old getFirstOutput] getInst]
      }
    } elseif { $source != "$in_name\[$index\]" } {
      scan_fail "$name/$in_name\[$k\] comes from $source"
    }
    if { [$pin_out getNet] == "NULL" } {
      $pin_out connect [odb::dbNet_create $block "${name}_${out_name}_$k"]
    }
    set sink [scan_trace_out [$pin_out getNet]]
    if { $sink == "" } {
      scan_drive_output $index [$pin_out getNet]
    } elseif { $sink != "$out_name\[$index\]" } {
      scan_fail "$name/$out_name\[$k\] goes to $sink"
    }
    dict set through $index [list $name [[$inst getMaster] getName] $k]
  }
}

# Every scan port must belong to a chain.
foreach bterm [$block getBTerms] {
  if { [regexp "^$in_name\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index] } {
    if { ![dict exists $chains $index] && ![dict exists $through $index] } {
      scan_fail "[$bterm getName] belongs to no chain"
    }
  }
}

# ---- chain files ------------------------------------------------------------------
# Every SDFH inverts, so a chain of n flops gives back its input inverted n times.
set parity [open $output_dir/scan_parity.txt w]
set listing [open $output_dir/scan_chains.txt w]
puts $parity [format "# %-5s %-6s %-6s %-6s %s" chain clock flops parity through]
foreach index [lsort -integer [concat [dict keys $chains] [dict keys $through]]] {
  if { [dict exists $through $index] } {
    lassign [dict get $through $index] name master k
    puts $parity [format "  %-5d %-6s %-6s %-6s %s" $index - - - $name/$master:$k]
    puts $listing "chain $index through $name/$master:$k"
    continue
  }
  set chain [dict get $chains $index]
  set order [dict get $chain order]
  set flops [llength $order]
  puts $parity [format "  %-5d %-6s %-6d %-6d -" $index [dict get $chain clock] $flops [expr { $flops % 2 }]]
  puts $listing "chain $index [dict get $chain clock] $flops flops,\
    [format %.0f [dict get $wire_length $index]] um"
  puts $listing "  $in_name\[$index\]"
  foreach item $order {
    puts $listing "  [string map {\\ {}} [[lindex $item 0] getName]]"
  }
  puts $listing "  [dict get $chain buffer]"
  puts $listing "  $out_name\[$index\]"
  utl::info FLW 7411 "scan_stitch: chain $index on [dict get $chain clock],\
    $flops flops, [format %.0f [dict get $wire_length $index]] um"
}
close $parity
close $listing
utl::info FLW 7412 "scan_stitch: [dict size $chains] chains stitched,\
  [dict size $through] through blocks, $plain_flops flops left off"
