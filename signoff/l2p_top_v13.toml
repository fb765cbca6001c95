# ============================================================================
# l2p_top_v13.toml : sign-off of the release 1.3 top with four E4 slices
# ============================================================================

include  = ["signoff/l2p_top.limits.toml", "signoff/l2p_top.common.toml"]
design   = "designs/l2p_top_v13.json"
name     = "l2p_top_v13"
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The top's RTL, netlist and routed layout are those of the 1.1 top F6.
# Its GDS is merged again with E4's.
[files]
synth = "build/l2p_top_v11/patched.v"
def   = "build/l2p_top_v13/routed.def"
gds   = "build/l2p_top_v13/results/asap7/l2p_top/v13/6_final.gds"

# Release 1.3 changes the slices' logic only, and the top's routed DEF is
# F6's, byte for byte, so there is no changed layout for a [frozen] table
# to compare: sign-off refuses a start that is the final layout itself.

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# E4's views, each timing view written with its corner alone
[[macro]]
name   = "l2p_slice"
lef    = "build/l2p_slice_v13/views/l2p_slice.lef"
gds    = "build/l2p_slice_v13/views/l2p_slice.gds"
lib    = { slow = "build/l2p_slice_v13/views/l2p_slice_slow.lib", typical = "build/l2p_slice_v13/views/l2p_slice_typical.lib", fast = "build/l2p_slice_v13/views/l2p_slice_fast.lib" }
report = "build/signoff/l2p_slice_v13/report.json"
