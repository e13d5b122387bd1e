# ============================================================================
# slice_mean.tcl : the slice's mean clock insertion, from its views
# ============================================================================
# Environment: CORNER (SS or FF), LIBS, VIEWS (the slice's views folder), SDC,
# BUDGETS, OUT (a Tcl file that this session writes).
#
# The slice's port budgets count from the mean clock arrival at its registers.
# The top's timing model of the slice gives only the earliest and the latest
# clock tree path, whose middle lies some 20 ps above that mean at FF. This
# session times the slice's own routed netlist with its extracted parasitics
# and writes, for the top's ECO (slice_budget.tcl), the mean clock arrival at
# the slice's registers (SS late, FF early) for a few transitions at its clock
# port, since the top's tree delivers its edge with a transition of its own:
#   slice_insertion(CORNER) {transition insertion ...}   in ps
# and, since an input's budget ends at the cells inside that the port drives,
# the delay of the slice's wire from each input port of a budget group to the
# latest (SS) or earliest (FF) of them:
#   slice_input_wire(CORNER,PORT)                          in ps
# Registers are counted as the flat timing script counts them: every CLK pin
# that is not an ICG's. The constraints give the clock no source latency, so
# the port's arrival is the edge itself.

set corner $::env(CORNER)
set delay [expr {$corner eq "SS" ? "max" : "min"}]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS)/l2p_slice.v
link_design l2p_slice
read_spef $::env(VIEWS)/l2p_slice.spef

set ::env(L2P_ABSTRACT) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set registers {}
foreach pin [get_pins */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend registers $pin
}
set table {}
foreach transition {0 20 40 60 80 120} {
  set_input_transition $transition [get_ports clk]
  set arrivals {}
  foreach pin $registers {
    set arrival [get_property $pin arrival_${delay}_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e4} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts "slice_mean.tcl: no register has a clock arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend table $transition [format %.2f $mean]
  puts [format "slice_mean.tcl: %s: clock transition %3d ps: mean insertion %.1f ps over %d registers" \
    $corner $transition $mean [llength $arrivals]]
}

set_input_transition 0 [get_ports clk]

# ---- input wires ----------------------------------------------------------------------
proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e4}]
}
source $::env(BUDGETS)
set wires {}
foreach {label spec} $budget_ports {
  lassign $spec direction patterns
  if {$direction ne "input"} continue
  foreach pattern $patterns {
    foreach input [get_ports -quiet $pattern] {
      if {[get_property $input direction] ne "input"} continue
      set name [get_full_name $input]
      # The port's own arrival is its input delay, read off the first point of
      # a path from it; the timer keeps no arrival on a port object.
      set path [lindex [find_timing_paths -from $input -path_delay $delay] 0]
      set net [get_nets -quiet $name]
      if {$path eq "" || $net eq ""} continue
      set at_port [get_property [lindex [get_property $path points] 0] arrival]
      set worst ""
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        foreach edge {rise fall} {
          set at_pin [get_property $pin arrival_${delay}_$edge]
          if {![timed $at_pin]} continue
          set wire [expr {$at_pin - $at_port}]
          if {$worst eq "" || ($delay eq "max" && $wire > $worst) || ($delay eq "min" && $wire < $worst)} {
            set worst $wire
          }
        }
      }
      if {$worst ne ""} {
        dict set wires $name [format %.2f $worst]
      }
    }
  }
}
if {![dict size $wires]} {
  puts "slice_mean.tcl: no input port of a budget group is timed"
  exit 1
}
puts [format "slice_mean.tcl: %s: %d input wires, the longest %.1f ps" \
  $corner [dict size $wires] [tcl::mathfunc::max {*}[dict values $wires]]]

set out [open $::env(OUT) w]
puts $out "# Written by flow/l2p_top/slice_mean.tcl from the slice's views, corner $corner."
puts $out [list set slice_insertion($corner) $table]
dict for {name wire} $wires {
  puts $out [list set slice_input_wire($corner,$name) $wire]
}
close $out
