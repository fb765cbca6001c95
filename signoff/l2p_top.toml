# ============================================================================
# l2p_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/l2p_top.limits.toml"
design   = "designs/l2p_top.json"
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/l2p_top/synth.v"
def   = "build/l2p_top/placed.def"
gds   = "build/l2p_top/results/asap7/l2p_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "l2p_slice"
lef  = "build/l2p_slice/abstract/l2p_slice.lef"
gds  = "build/l2p_slice/results/asap7/l2p_slice/base/6_final.gds"
lib  = { slow = "build/l2p_slice/abstract/l2p_slice_slow.lib", typical = "build/l2p_slice/abstract/l2p_slice_typical.lib", fast = "build/l2p_slice/abstract/l2p_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2p_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2p_top.shift.sdc"]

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
names  = [
          "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
          "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
          "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 12, so the upper write data bits are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous, two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register port reset pin, asynchronous, two-flop synchronizer in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port.port_request"]
reason = "register request level, two-flop synchronizer into the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack", "u_regs.core_idle", "u_regs.core_up"]
reason = "core acknowledge, idle and out-of-reset levels, two-flop synchronizers into the reg_clk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_port.port_write", "u_port.port_address", "u_port.port_wdata"]
reason = "command words held by the port while its request is high, taken by the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "read data held by the core while its acknowledge is high, taken by the port once the synchronized acknowledge is seen"
