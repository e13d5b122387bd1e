# ============================================================================
# clock.tcl : top clock trees, slice branch, SRAM clocks and post-tree repair
# ============================================================================
# Sourced before and after clock_tree_synthesis (PRE_CTS_TCL, POST_CTS_TCL).
# The flow sources hooks inside a procedure, so shared state lives in ::.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7, so the tree is built and judged with M5's values.
set_wire_rc -clock -layer M5

if {![info exists ::macro_clock_nets]} {

  # ---- slice and SRAM clock pins off the tree ----------------------------------
  # Given the slices, the tree builder balances their pins against the
  # registers with the largest insertion delay of the slice view and delays
  # every register branch to match: the top's flops came out at 900 ps at SS,
  # about 100 ps after the slices' own flops. The slices get a branch of
  # their own after the tree instead. The directory SRAMs would share the
  # slices' macro tree and be clocked as early as the slice pins, so they
  # join the register tree once it is built.
  set ::macro_clock_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set ::macro_clock_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
  puts "clock.tcl: [dict size $::macro_clock_nets] macro clock pins taken off the tree"
  return
}

# ---- register tree nets ---------------------------------------------------------
# Every net reached from a root net through tree buffers alone, so that gated
# branches are never chosen.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set out [[$pin getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } elseif {[regexp {^S?DFF|^SDF} [$master getName]]} {
        incr registers
      }
    }
    if {$registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# ---- SRAM clock pins onto the nearest leaf ----------------------------------------
dict for {name net_name} $::macro_clock_nets {
  set inst [$block findInst $name]
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 902 "no register tree leaf found for $name"
  }
  $pin connect $best
  puts [format "clock.tcl: %s on %s, %.1f um from its buffer" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# ---- slice branch -----------------------------------------------------------------
# The trunk from the north pin, with the long-wire buffers of the tree step,
# ends where the roots of the top's trees hang; the slices branch off there.
# A buffer midway between the four slice pins, beside the directory SRAM
# column, drives one buffer level with each slice row, and each of those
# drives the row's two pins at equal lengths.
set slices {}
foreach name [dict keys $::macro_clock_nets] {
  if {[[[$block findInst $name] getMaster] getName] eq "l2p_slice"} { lappend slices $name }
}
set slices [lsort $slices]
set trunk [$block findNet [dict get $::macro_clock_nets [lindex $slices 0]]]
while {1} {
  set loads [lmap pin [$trunk getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
  if {[llength $loads] != 1} break
  set buffer [[lindex $loads 0] getInst]
  if {![string match wire* [$buffer getName]]} break
  set trunk [[$buffer findITerm Y] getNet]
}

set rows {}
set x_sum 0
foreach name $slices {
  set pin [[$block findInst $name] findITerm clk]
  $pin connect $trunk
  lassign [$pin getAvgXY] found x y
  dict lappend rows $y $name/clk
  incr x_sum $x
}
# The connections above bypass the resizer, whose buffering below refuses
# stale parasitics (EST-0104).
estimate_parasitics -placement

set row_ys   [lsort -integer [dict keys $rows]]
set branch_x [expr {$x_sum / double([llength $slices]) / $dbu}]
set branch_y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2.0 / $dbu}]
set branch [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [$trunk getName] \
  -load_pins [get_pins [lmap name $slices { format %s/clk $name }]] -location [list $branch_x $branch_y] \
  -buffer_name clkbuf_slices -net_name clknet_slices]]
foreach y $row_ys {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [[[$branch findITerm Y] getNet] getName] \
    -load_pins [get_pins [dict get $rows $y]] -location [list $branch_x [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_slices_row -net_name clknet_slices_row
}
puts [format "clock.tcl: slice branch on %s at (%.2f, %.2f) um" [$trunk getName] $branch_x $branch_y]

# ---- constraints against the built tree -------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which is
# known only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(L2P_SDC)
set_propagated_clock [all_clocks]

# Functional timing holds scan_en and test_mode at 0 and shift mode times them
# at 100 MHz. The flow leaves them free only so that repair sees the scan
# links, so their setup paths at the core period are dropped here; otherwise
# repair buffers a 10,000-pin enable net to meet 1176 ps. The scan inputs'
# setup paths into the south slices are shift paths too.
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]

# ---- slice latency against the registers ---------------------------------------------
# The slice's flops sit behind its pin by its own insertion delay, taken as
# the middle of the view's earliest and latest rising clock-tree paths. Delay
# buffers go ahead of whichever side is early, one at a time, while the next
# one is expected to shrink the mismatch summed over both corners.
proc slice_insertion {lib} {
  set text [read [set file [open $lib]]]
  close $file
  regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $clock_pin -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $clock_pin -> late
  return [expr {($early + $late) / 2.0}]
}

# Rising clock arrival at a pin in one scene, in ps: the middle of its early
# and late arrivals, as the timer reports them.
proc rise_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 903 "no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops on clk; the SRAMs and slices are left out.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mismatch {slices insertion} {
  set registers [register_clock_pins]
  set result {}
  foreach corner {slow fast} {
    set mean [mean [lmap pin $registers { rise_arrival $pin $corner }]]
    set pins [lmap name $slices { rise_arrival [get_pins $name/clk] $corner }]
    set pin  [mean $pins]
    dict set result $corner [expr {$pin + [dict get $insertion $corner] - $mean}]
    puts [format "clock.tcl: %s registers %.1f ps, slice pins %.1f to %.1f ps, slice flops %.1f ps" $corner \
      $mean [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [expr {$pin + [dict get $insertion $corner]}]]
  }
  return $result
}

set insertion {}
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
  dict set insertion $corner [slice_insertion [lsearch -inline $files *l2p_slice*]]
}
proc cost {offset} {
  return [expr {abs([dict get $offset slow]) + abs([dict get $offset fast])}]
}

# A BUFx12 into one load takes about 30 ps at SS and 16 ps at FF; later
# steps take the shift that the previous buffer gave.
set offset [mismatch $slices $insertion]
set delay_slices [expr {[dict get $offset slow] < 0}]
set sign [expr {$delay_slices ? 1 : -1}]
set step [dict create slow [expr {30.0 * $sign}] fast [expr {16.0 * $sign}]]
set delays 0
while {$delays < 20} {
  set predicted [dict map {corner value} $offset { expr {$value + [dict get $step $corner]} }]
  if {[cost $predicted] >= [cost $offset]} break
  if {$delay_slices} {
    set loads [list [$branch findITerm A]]
    set x $branch_x
    set y $branch_y
  } else {
    set loads [lmap pin [$trunk getITerms] {
      if {[$pin isInputSignal] && [$pin getInst] ne $branch} { set pin } else continue
    }]
    set x $branch_x
    set y $branch_y
    if {[$trunk getFirstOutput] ne "NULL"} {
      lassign [[$trunk getFirstOutput] getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
    }
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [[[lindex $loads 0] getNet] getName] \
    -load_pins [get_pins [lmap pin $loads { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }]] \
    -location [list $x $y] -buffer_name clkbuf_balance -net_name clknet_balance
  estimate_parasitics -placement
  set shifted [mismatch $slices $insertion]
  set step [dict map {corner value} $shifted { expr {$value - [dict get $offset $corner]} }]
  set offset $shifted
  incr delays
}
puts [format "clock.tcl: %d delay buffers ahead of the %s, slice flops minus registers %.1f ps (SS), %.1f ps (FF)" \
  $delays [expr {$delay_slices ? "slices" : "registers"}] [dict get $offset slow] [dict get $offset fast]]
global_connect
estimate_parasitics -placement

report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# ---- repair and legalise ------------------------------------------------------------
# The gated branches split from the register tree near the root, so hold sees
# part of the whole latency as skew. The kit's delay cells (HB*) give that
# delay in fewer cells than buffers, so they are freed for this repair, and
# the buffer budget is raised above the default.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]

# The slice's view gives its input pins the kit's 320 ps transition limit
# (flow/lib/views.tcl), which the long nets from the spine into the south
# slices miss by up to 480 ps once routed. They are buffered here, ahead of
# global routing, so that global routing plans the buffered nets from its
# start: repaired only after it, the incremental global route of the new
# buffers stopped with GRT-0232.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement

# The slices' port budgets hold from here on, as in the ECO rounds
# (slice_budget.tcl): each slice input whose budget asks more than the
# slice's model takes it as a path delay, 5 ps inside it, and the spine
# registers that capture a slice output too early take the rest as extra
# hold uncertainty, 10 ps past the SDC's 10 ps on clk. Every input of a
# budget group is held, not only those near their budget, since the figures
# move from here to the routed database (seventh pass: req_tag[1] of
# u_slice_se read 676.5 ps against its 575 ps at the first routed read when
# the budgets were first applied there). The figures are taken off before
# the stage writes its constraints.
source $::env(PROJECT)/flow/l2p_top/slice_budget.tcl
report_budgets "tree"
set ::budget_inputs  [apply_input_budgets 5 1e6]
set ::budget_outputs [apply_output_budgets 10 10]
repair_timing_helper -max_buffer_percent 40
release_input_budgets $::budget_inputs
release_output_budgets $::budget_outputs
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_budgets "tree, repaired"
report_worst_slack -max
report_worst_slack -min
report_tns
