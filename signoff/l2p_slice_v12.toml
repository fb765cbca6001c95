# ============================================================================
# l2p_slice_v12.toml : sign-off of the release 1.2 slice E4
# ============================================================================

include  = "signoff/l2p_slice.limits.toml"
design   = "designs/l2p_slice_v12.json"
name     = "l2p_slice_v12"
patience = 2

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The synthesized netlist is the released ECO slice with the changed cones
# of release 1.2 copied in, as the patch step writes it before placement.
[files]
synth = "build/l2p_slice_v12/patched.v"
def   = "build/l2p_slice_v12/routed.def"
gds   = "build/l2p_slice_v12/results/asap7/l2p_slice/v12/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# E4 starts from the routed ECO slice E3 as released. It keeps the outline,
# the pins and their order, the ports, the place of every start cell (the
# SRAMs among them) and the clock tree, which only gains the new registers
# as sinks on its leaf nets.
[frozen]
start  = "build/l2p_slice_v12/frozen.def"
keep   = ["pins", "pin_order", "outline", "ports", "clock_tree", "placement"]
except = []
reason = "release 1.2 changes logic only: its new registers join the released clock tree at its leaves"

# At most 2,000 instances added, removed or resized, as the specification
# bounds the change of release 1.2
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized"
max    = 2000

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
