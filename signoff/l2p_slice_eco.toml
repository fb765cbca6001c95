# ============================================================================
# l2p_slice_eco.toml : sign-off configuration of the slice after the ECO
# ============================================================================

include  = ["signoff/l2p_slice.limits.toml", "signoff/l2p_slice_eco.frozen.toml"]
design   = "designs/l2p_slice_eco.json"
patience = 2

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The synthesized netlist is the frozen slice with the ECO's cones copied
# in, as the ECO stage writes it before placement and repair.
[files]
synth = "build/l2p_slice_eco/patched.v"
def   = "build/l2p_slice_eco/routed.def"
gds   = "build/l2p_slice_eco/results/asap7/l2p_slice/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO keeps the outline, the pins and their order, the ports and the
# places of every macro and of every cell that it does not list as removed
# or moved. The clock tree keeps its cells, places and sinks, and only
# gains the new flag and slot registers as sinks on its leaf nets. The
# table is generated: signoff/l2p_slice_eco.frozen.toml.

# At most 4,000 instances added, removed or resized, as the specification
# bounds the ECO
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized"
max    = 4000

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/sram_model.v", "models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/sram_model.v", "models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/sram_model.v", "models/fakeram7_128x64.v"]

# The top's owner tables, simulated around the slice by the top's bench
[[macro]]
name  = "fakeram_256x64"
model = ["models/sram_model.v", "models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2p_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2p_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Half the core period on each side of the boundary
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [-0.035, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# 40 % of the shift period, as at the top
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [-0.035, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["mi_data[134]", "mi_data[135]"]
reason = "the slice field of a map-in beat, which the top uses to route fills and the slice does not need"
