# ============================================================================
# flat_fast_sw.sh : a constraint that makes one slice miss hold
# ============================================================================
# expect: FAIL SS func sw hold
SDC=tests/cases/flat_fast_sw.sdc
CORNERS=SS
MODES=func
