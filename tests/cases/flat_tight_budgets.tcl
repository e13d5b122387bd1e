# ============================================================================
# flat_tight_budgets.tcl : the slice's budget file with 10 ps outside
# ============================================================================
# Every group gets 10 ps, less than any wire from the spine, so the flat
# timing script's budget comparison must fail at SS.
source constraints/l2p_slice.budgets.tcl
foreach version [dict keys $budget_versions] {
  foreach group [dict keys [dict get $budget_versions $version]] {
    dict set budget_versions $version $group {10 0}
  }
}
