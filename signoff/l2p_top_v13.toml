# ============================================================================
# l2p_top_v13.toml : sign-off of the release 1.3 top with four 1.3 slices
# ============================================================================

include  = ["signoff/l2p_top.limits.toml", "signoff/l2p_top.common.toml"]
design   = "designs/l2p_top_v13.json"
name     = "l2p_top_v13"
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A new run of the flow from the 1.3 RTL, with the released floorplan,
# pins, power grid and bumps. It starts from no earlier layout, so it has
# no [frozen] table.
[files]
synth = "build/l2p_top_v13/synth.v"
def   = "build/l2p_top_v13/routed.def"
gds   = "build/l2p_top_v13/results/asap7/l2p_top/v13/6_final.gds"

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The routed 1.3 slice's views, each timing view written with its corner
# alone
[[macro]]
name   = "l2p_slice"
lef    = "build/l2p_slice_v13/views/l2p_slice.lef"
gds    = "build/l2p_slice_v13/views/l2p_slice.gds"
lib    = { slow = "build/l2p_slice_v13/views/l2p_slice_slow.lib", typical = "build/l2p_slice_v13/views/l2p_slice_typical.lib", fast = "build/l2p_slice_v13/views/l2p_slice_fast.lib" }
report = "build/signoff/l2p_slice_v13/report.json"
