# ============================================================================
# l2p_top_eco.toml : sign-off of the top with four ECO slices
# ============================================================================

include  = ["signoff/l2p_top.limits.toml", "signoff/l2p_top.common.toml"]
design   = "designs/l2p_top_eco.json"
name     = "l2p_top_eco"
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The top's RTL, netlist and routed layout are the frozen top's. Its GDS is
# merged again with the ECO slice's.
[files]
synth = "build/l2p_top/synth.v"
def   = "build/l2p_top_eco/routed.def"
gds   = "build/l2p_top_eco/results/asap7/l2p_top/eco/6_final.gds"

# The ECO changes the slices' logic only, and the top's routed DEF is the
# frozen top's, byte for byte, so there is no changed layout for a
# [frozen] table to compare: sign-off refuses a start that is the final
# layout itself.

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The ECO slice's views, each timing view written with its corner alone
[[macro]]
name   = "l2p_slice"
lef    = "build/l2p_slice_eco/views/l2p_slice.lef"
gds    = "build/l2p_slice_eco/views/l2p_slice.gds"
lib    = { slow = "build/l2p_slice_eco/views/l2p_slice_slow.lib", typical = "build/l2p_slice_eco/views/l2p_slice_typical.lib", fast = "build/l2p_slice_eco/views/l2p_slice_fast.lib" }
report = "build/signoff/l2p_slice_eco/report.json"
