# ============================================================================
# flat_tight_budgets.sh : port budgets that no outside can meet
# ============================================================================
# expect: FAIL SS slice port group req
BUDGETS=tests/cases/flat_tight_budgets.tcl
CORNERS=SS
MODES=func
