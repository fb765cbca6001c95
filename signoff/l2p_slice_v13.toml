# ============================================================================
# l2p_slice_v13.toml : sign-off of the release 1.3 slice
# ============================================================================

include  = "signoff/l2p_slice.limits.toml"
design   = "designs/l2p_slice_v13.json"
name     = "l2p_slice_v13"
patience = 2

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A new run of the flow from the 1.3 RTL, with the released floorplan,
# pins and power grid. It starts from no earlier layout, so it has no
# [frozen] table.
[files]
synth = "build/l2p_slice_v13/synth.v"
def   = "build/l2p_slice_v13/routed.def"
gds   = "build/l2p_slice_v13/results/asap7/l2p_slice/v13/6_final.gds"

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
