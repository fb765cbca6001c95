# ============================================================================
# late_slice.sdc : top constraints with the first slice clocked late
# ============================================================================

source constraints/l2p_top.func.sdc

# Every register of u_slice0 sees its clock 60 ps after the top's, twice
# the skew that the boundary allows.
set_clock_latency 60.0 [get_pins u_slice0/*/CLK]
