# ============================================================================
# l2p_top_v11.toml : sign-off of the release 1.1 top with four ECO slices
# ============================================================================

include  = ["signoff/l2p_top.limits.toml", "signoff/l2p_top.common.toml"]
design   = "designs/l2p_top_v11.json"
name     = "l2p_top_v11"
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The synthesized netlist is the 1.0 top with the changed cones copied in,
# as the ECO's patch step writes it before placement and repair.
[files]
synth = "build/l2p_top_v11/patched.v"
def   = "build/l2p_top_v11/routed.def"
gds   = "build/l2p_top_v11/results/asap7/l2p_top/v11/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The functional ECO starts from the routed top of release 1.0. It keeps
# the outline, the pins and their order, the ports, the places of every
# start cell (the slices, the owner tables and the slices' clock delay
# cells among them) and the power grid and bumps on M8 and M9. The clock
# tree only gains the new registers as sinks on its leaf nets, and two
# leaf buffers beside the leaf that the new registers outgrow.
[frozen]
start  = "build/l2p_top_v11/frozen.def"
keep   = ["pins", "pin_order", "outline", "ports", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_mapout.u_advance_drain.*", "u_mapout.g_flush*", "u_mapout.behind*", "u_mapout.transfer*",
          "u_mapout.g_lane*.u_queue.count*", "u_mapin.u_fence.*", "eco_clock_buffer_*",
          "_21768_", "_21769_", "_21771_", "_21772_", "_21775_", "_21776_", "_21777_", "_21778_",
          "_21784_", "_21785_", "_21786_", "_26283_", "_26286_", "_26288_", "_26289_", "_26290_",
          "_26291_", "_26292_", "_26294_", "_26295_", "_26296_", "_26297_", "_26298_", "_26299_",
          "_26300_", "_26301_", "_26302_", "_26310_", "_26311_", "_26327_"]
reason = "the ECO changes logic only: its new registers join the 1.0 clock tree at its leaves, with new leaf buffers (eco_clock_buffer_*) driven from the net of the leaf that they would outgrow, and the 30 cells of the advance's and the read data's old next-state logic, which nothing reads once the new cones drive those registers, are removed (the ECO's eco_cells.txt lists them)"

# At most 1,000 instances added, removed or resized, as the specification
# bounds the change of release 1.1
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized"
max    = 1000

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The ECO slice as released, each timing view written with its corner alone
[[macro]]
name   = "l2p_slice"
lef    = "build/l2p_slice_eco/views/l2p_slice.lef"
gds    = "build/l2p_slice_eco/views/l2p_slice.gds"
lib    = { slow = "build/l2p_slice_eco/views/l2p_slice_slow.lib", typical = "build/l2p_slice_eco/views/l2p_slice_typical.lib", fast = "build/l2p_slice_eco/views/l2p_slice_fast.lib" }
report = "build/signoff/l2p_slice_eco/report.json"
