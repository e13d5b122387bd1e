# ============================================================================
# place_budget.tcl : the slices' clock and port budgets in timing-driven placement
# ============================================================================
# Sourced ahead of global placement (PRE_GLOBAL_PLACE_TCL). The clocks are
# ideal here, so every clock pin sees the edge at the same time, while the
# slice's timing model puts its registers its own insertion delay behind its
# clock pin (425.7 ps at SS): the paths into the slices looked that much
# longer than they will be, and the paths out of them that much shorter. The
# tree stage gives the slices a branch of their own that brings their
# registers level with the top's (clock.tcl), so each slice clock pin takes
# its insertion delay, negated, as ideal latency, and the slices' input
# budgets (slice_budget.tcl) then count from the same edge as the top's
# registers. Both are settings of this session only: the stage writes no
# constraints, and the tree stage reads the SDC again.

source $::env(PROJECT)/flow/l2p_top/slice_budget.tcl

set slices [get_cells -filter "ref_name == l2p_slice" *]
if {[llength $slices] != 4} {
  utl::error FLW 930 "place_budget.tcl: [llength $slices] slice instances, 4 expected"
}
# insertion at the ideal edge, the first point of the SS table
set ideal_insertion [lindex $::slice_insertion(SS) 1]
foreach slice $slices {
  set_clock_latency -clock [get_clocks clk] [expr {-$ideal_insertion}] [get_pins [get_full_name $slice]/clk]
}
# The budgets count from the slices' mean clock, which the tree will bring
# level with the top's registers, whose ideal edge is 0. The timer's pin
# properties give a clock pin the arrival of its unbuffered net, not its
# ideal latency (8,236 ps at u_slice_ne/clk here, while its paths start at
# the ideal -425.7 ps), so slice_budget.tcl takes this ideal mean instead.
set ::budget_ideal_mean 0.0
puts [format "place_budget.tcl: slice clock pins take %.1f ps of ideal latency" [expr {-$ideal_insertion}]]

# The first timing query builds the timing graph, which the property reads
# of slice_budget.tcl need (without it openroad stops on signal 11).
report_worst_slack -max
report_budgets "placement"
set ::budget_inputs [apply_input_budgets 5 1e6]
