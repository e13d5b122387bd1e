# ============================================================================
# flat_fast_sw.sdc : functional SDC with the south-west slice too fast
# ============================================================================
source constraints/l2p_top.func.sdc

# Early cell delays in u_slice_sw cut to a fifth, so its hold misses
set_timing_derate -early 0.20 -cell_delay [get_cells u_slice_sw/*]
