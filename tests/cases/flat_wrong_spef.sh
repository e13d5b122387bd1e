# ============================================================================
# flat_wrong_spef.sh : slice copies read the top's parasitics
# ============================================================================
# No slice net is found in the top's SPEF, so the loaded nets stay unannotated.
# expect: loaded nets without full parasitics
SLICE_SPEF=$TOP_SPEF
CORNERS=SS
MODES=func
