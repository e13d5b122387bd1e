# ============================================================================
# grt.tcl : top global route stage, layers and the slices' port budgets
# ============================================================================
# Sourced ahead of global routing (PRE_GLOBAL_ROUTE_TCL). The flow sources
# hooks inside a procedure, so shared state lives in ::.

source $::env(PROJECT)/flow/l2p_top/route.tcl

# ---- the slices' port budgets during timing repair -----------------------------------
# The stage repairs timing on global-route parasitics after it has routed,
# and no hook runs between the route and that repair. The budgets count from
# the slices' mean clock arrival, which these parasitics move (the clock
# nets read 40 to 63 ps later under them than extracted, correlation
# record, section 3), so they are applied when the repair starts, on the
# same parasitics, by the same procedures as the tree stage and the ECO
# rounds (slice_budget.tcl), and taken off as soon as it ends, before the
# stage writes its constraints. 5 ps is kept inside each input budget and
# 10 ps past each output budget, over the SDC's 10 ps of hold uncertainty.
source $::env(PROJECT)/flow/l2p_top/slice_budget.tcl

if {[info commands ::l2p_flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::l2p_flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    report_budgets "global route"
    set inputs  [apply_input_budgets 5 1e6]
    set outputs [apply_output_budgets 10 10]
    set status [catch { uplevel 1 [list ::l2p_flow_repair_timing_helper {*}$args] } result options]
    release_input_budgets $inputs
    release_output_budgets $outputs
    report_budgets "global route, repaired"
    return -options $options $result
  }
}
