# ============================================================================
# flat_timing.tcl : flat timing of the top with four slices
# ============================================================================
# Environment: CORNER (SS or FF), MODE, SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF,
# TOP_SPEF (none leaves wires out), PARASITICS, CLOCKS (propagated or ideal),
# SDC (optional). With STEP=estimate, run in openroad instead: ODB to NETLIST
# and SPEF, wires estimated from placement.

set passed 0
set failed 0
set misses {}
proc judge {ok line} {
  global passed failed misses
  if {$ok} {
    incr passed
  } else {
    incr failed
    lappend misses "FAIL $line"
  }
}
proc finish {} {
  global passed failed misses
  foreach line $misses {
    puts $line
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

set corner $::env(CORNER)

# ---- libraries ----------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
  }
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeram_256x64} {
  lappend libraries $lib_dir/$memory.lib
}

# ---- placed level: netlist and estimated parasitics ---------------------------------
if {[info exists ::env(STEP)] && $::env(STEP) eq "estimate"} {
  foreach library $libraries {
    read_liberty $library
  }
  if {[info exists ::env(BLOCK_LIB)] && [file readable $::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
  }
  read_db $::env(ODB)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  write_verilog $::env(NETLIST)
  exit 0
}

# ---- inputs ---------------------------------------------------------------------
foreach name {MODE SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF PARASITICS CLOCKS} {
  if {![info exists ::env($name)]} {
    judge 0 "$name is not set"
    finish
  }
}
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/l2p_top.$mode.sdc"}]
set inputs [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $sdc {*}$libraries]
set wires [expr {$::env(TOP_SPEF) ne "none" && $::env(SLICE_SPEF) ne "none"}]
if {$wires} {
  lappend inputs $::env(TOP_SPEF) $::env(SLICE_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    judge 0 "missing file $file"
  }
}
if {$failed} {
  finish
}

puts "l2p_top flat, $corner, $mode, parasitics [expr {$wires ? $::env(PARASITICS) : "none"}], clocks $::env(CLOCKS)"
puts "  slice $::env(SLICE_NETLIST) $::env(SLICE_SPEF)"
puts "  top   $::env(TOP_NETLIST) $::env(TOP_SPEF)"
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design l2p_top

# ---- parasitics -------------------------------------------------------------------
proc unloaded {name} {
  set loads 1
  catch {
    set net [get_nets -quiet $name]
    if {[get_ports -quiet $name] eq ""} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads [expr {$net eq ""}]
    foreach part $net {
      set pins [$part connected_pin_iterator]
      while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
      }
      $pins finish
    }
  }
  return [expr {$loads == 0}]
}

# One slice netlist serves all four copies, so each copy reads the same SPEF.
set slices {nw ne sw se}
if {$wires} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path u_slice_$slice $::env(SLICE_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # A driver whose net has no load (an unused output, a tree's dummy load) needs
  # no parasitics. Every name is looked up.
  set section ""
  set counts {}
  set looked 0
  set unloaded 0
  set examples {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section eq "unannotated" && $name ne "" && [incr looked] && [unloaded $name]} {
      incr unloaded
    } elseif {$section ne "" && $name ne "" && [llength $examples] < 3} {
      lappend examples $name
    }
  }
  if {[dict size $counts] != 2} {
    judge 0 "annotation report not found"
  } else {
    set bare    [dict get $counts unannotated]
    set partial [dict get $counts {partially unannotated}]
    set missing [expr {$bare + $partial - $unloaded}]
    puts "  drivers unannotated $bare ($unloaded without load), partially annotated $partial"
    judge [expr {$missing == 0}] "$missing loaded nets without full parasitics, such as [join $examples {, }]"
  }
} else {
  judge 0 "no parasitics read, so wire delays are left out: not a result"
}

# ---- constraints ------------------------------------------------------------------
# The SDC measures port budgets from the mean clock arrival, which it reads only
# once clocks are propagated.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(L2P_FLOW)
read_sdc $sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's SDC times the slice by its abstract and never names the slice's
# SRAMs, whose views are typical only. They get the slice SDC's doubled derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ---- worst slack per context ----------------------------------------------------------
proc worst {delay args} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

# A slice context holds every path that starts or ends in that copy; the top
# context holds paths that start and end outside all four.
set top_cells {}
foreach cell [get_cells *] {
  if {![string match u_slice_* [get_full_name $cell]]} {
    lappend top_cells $cell
  }
}

puts ""
puts [format "%-3s %-6s %-8s %10s %10s" $corner $mode context "setup/ps" "hold/ps"]
foreach context [concat $slices top] {
  set row {}
  foreach delay {max min} {
    if {$context eq "top"} {
      set slacks [list [worst $delay -from [concat $top_cells [all_inputs -no_clocks]] -to [concat $top_cells [all_outputs]]]]
    } else {
      set cells [get_cells u_slice_$context/*]
      set slacks [list [worst $delay -from $cells] [worst $delay -to $cells]]
    }
    set slacks [lsort -real -index 0 [lsearch -all -inline -not $slacks ""]]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {![llength $slacks]} {
      judge 0 "$corner $mode $context $check: no path found"
      lappend row "-"
      continue
    }
    lassign [lindex $slacks 0] slack start end
    lappend row [format "%.1f" $slack]
    judge [expr {$slack >= 0}] "$corner $mode $context $check slack [format %.1f $slack] ps, $start to $end"
  }
  puts [format "%-3s %-6s %-8s %10s %10s" $corner $mode $context {*}$row]
}
puts ""

# ---- slice port delays ------------------------------------------------------------------
# In func, each slice port's delay outside the slice as the slice's constraints
# count it, from the mean clock arrival at that copy's registers: for an input,
# the latest (SS) or earliest (FF) arrival at the cells inside that the port
# drives; for an output, the time that the outside takes from the cell inside
# that drives the port to the capturing register, counted as the slice's
# set_output_delay counts it (the period, or zero for hold, plus the mean, less
# the required time there, read through the slacks of the cells outside that
# the port drives). SS gives the -max figures and FF the -min ones; the worst
# copy of each port group is compared with the group's budget, -max no larger
# and -min no smaller. Pin arrivals and slacks come from one timing update, so
# the section costs no path search.
if {$mode eq "func"} {
  set delay [expr {$corner eq "SS" ? "max" : "min"}]
  set period [get_property [get_clocks clk] period]
  # The port groups and both budget versions come from the slice's budget file.
  set budget_file [expr {[info exists ::env(BUDGETS)] ? $::env(BUDGETS) : "constraints/l2p_slice.budgets.tcl"}]
  if {![file readable $budget_file]} {
    judge 0 "missing file $budget_file"
    finish
  }
  source $budget_file
  set budgets [dict get $budget_versions $budget_version]
  # A pin that no constrained path reaches reads an arrival or a slack beyond
  # any period; it is left out.
  proc timed {value} {
    global period
    return [expr {[string is double -strict $value] && abs($value) < 10 * $period}]
  }
  set means {}
  foreach context $slices {
    set arrivals {}
    foreach pin [get_pins u_slice_$context/*/CLK] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set arrival [get_property $pin arrival_${delay}_rise]
      if {[timed $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      judge 0 "$corner slice $context: no register has a clock arrival"
      finish
    }
    dict set means $context [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  # Every port's figure, one line an edge and outside load, for the budget tables.
  set ports_csv ""
  if {[info exists ::env(PORTS_CSV)] && $::env(PORTS_CSV) ne ""} {
    set ports_csv [open $::env(PORTS_CSV) w]
  }
  puts "  budgets version $budget_version from $budget_file"
  puts [format "%-3s %-9s %-6s %-8s %10s %10s  %s" $corner group port context "delay/ps" "budget/ps" "worst port"]
  foreach {label spec} $budget_ports {
    lassign $spec direction patterns
    set worst ""
    set ports 0
    foreach context $slices {
      set instance u_slice_$context
      set mean [dict get $means $context]
      foreach pattern $patterns {
        foreach port [get_pins -quiet $instance/$pattern] {
          if {[get_property $port direction] ne $direction} continue
          set port_name [get_full_name $port]
          # The cells inside that the port drives (input), or the cell inside
          # that drives it and the cells outside that it drives (output). The
          # outside loads' slacks hold only the paths that leave through the
          # port, where the inside driver's slack would also hold its scan
          # and other inside loads.
          set inside {}
          foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port_name]] {
            set name [get_full_name $pin]
            if {$name eq $port_name || ![string match $instance/* $name]} continue
            if {[get_property $pin direction] eq $direction} {
              lappend inside $pin
            }
          }
          set outside_loads {}
          if {$direction eq "output"} {
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
              set name [get_full_name $pin]
              if {[string match u_slice_*/* $name] || [get_property $pin direction] ne "input"} continue
              lappend outside_loads $pin
            }
          }
          incr ports
          foreach pin $inside {
            foreach edge {rise fall} {
              set arrival [get_property $pin arrival_${delay}_$edge]
              if {![timed $arrival]} continue
              if {$direction eq "input"} {
                set values [list [expr {$arrival - $mean}]]
              } else {
                set values {}
                foreach load $outside_loads {
                  set slack [get_property $load slack_${delay}_$edge]
                  if {![timed $slack]} continue
                  if {$delay eq "max"} {
                    lappend values [expr {$period + $mean - ($arrival + $slack)}]
                  } else {
                    lappend values [expr {$mean - ($arrival - $slack)}]
                  }
                }
              }
              foreach value $values {
                if {$ports_csv ne ""} {
                  puts $ports_csv [format "%s,%s,%s,%s,%s,%.1f" $corner $label $direction $context $port_name $value]
                }
                # the worst -max figure is the largest, the worst -min figure the smallest
                if {$worst eq "" || ($delay eq "max" && $value > [lindex $worst 0]) || ($delay eq "min" && $value < [lindex $worst 0])} {
                  set worst [list $value $context $port_name]
                }
              }
            }
          }
        }
      }
    }
    if {$worst eq ""} {
      judge 0 "$corner slice port group $label: no timed path among $ports ports"
      continue
    }
    # The outside meets the budget when its -max figure is no larger than the
    # budget's and its -min figure no smaller.
    lassign [dict get $budgets $label] budget_max budget_min
    set budget [expr {$delay eq "max" ? $budget_max : $budget_min}]
    lassign $worst value context port_name
    puts [format "%-3s %-9s %-6s %-8s %10.1f %10s  %s" $corner $label $direction $context $value $budget $port_name]
    if {![string is double -strict $budget]} {
      judge 0 "$corner slice port group $label: budget version $budget_version has no figure"
    } elseif {$delay eq "max"} {
      judge [expr {$value <= $budget}] "$corner slice port group $label: [format %.1f $value] ps outside at $port_name, budget $budget ps"
    } else {
      judge [expr {$value >= $budget}] "$corner slice port group $label: [format %.1f $value] ps outside at $port_name, budget $budget ps (min)"
    }
  }
  if {$ports_csv ne ""} {
    close $ports_csv
  }
  puts ""
}
finish
