# ============================================================================
# l2p_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/l2p_top.limits.toml", "signoff/l2p_top.common.toml"]
design   = "designs/l2p_top.json"
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/l2p_top/synth.v"
def   = "build/l2p_top/routed.def"
gds   = "build/l2p_top/results/asap7/l2p_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The routed slice's views, each timing view written with its corner alone
[[macro]]
name = "l2p_slice"
lef  = "build/l2p_slice/views/l2p_slice.lef"
gds  = "build/l2p_slice/views/l2p_slice.gds"
lib  = { slow = "build/l2p_slice/views/l2p_slice_slow.lib", typical = "build/l2p_slice/views/l2p_slice_typical.lib", fast = "build/l2p_slice/views/l2p_slice_fast.lib" }
