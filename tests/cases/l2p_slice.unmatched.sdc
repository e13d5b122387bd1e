# ============================================================================
# l2p_slice.unmatched.sdc : slice constraints naming a port that is absent
# ============================================================================
# The flow check must fail on this file: its last line matches nothing.

source constraints/l2p_slice.func.sdc

# misspelled port, kept on purpose
set_false_path -hold -from [get_ports req_vaild]
