# Engine level sign-off
include = ["signoff/rob_engine.limits.toml", "signoff/rob_engine_bumps.toml"]
design = "design.json"

# clk_axil is clk_core divided by two in the chip's clock controller, with rising edges aligned,
# and the two are timed as one synchronous pair.
related_clocks = [["clk_core", "clk_axil"]]

# Timing views of the bank, one for each corner
[vars]
bank_views = "build/rob_bank/views"

[files]
synth = "build/rob_engine/1_synth.v"
def = "build/rob_engine/9_final.def"
gds = "build/rob_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_engine_shift.sdc"]

# Scan ports are held still in functional mode, so the outside takes only 10 ps of the cycle; the tester's own budget holds in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The chip's clock tree drives each clock pin from a leaf buffer, as strong as BUFx8 at least.
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5

# Reset pins are driven like every other input.
[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "rob_bank"
lef = "build/rob_bank/views/rob_bank.lef"
gds = "build/rob_bank/final.gds"
lib = { slow = "$bank_views/rob_bank_ss.lib", fast = "$bank_views/rob_bank_ff.lib", typical = "$bank_views/rob_bank_tt.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its domain through a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after floorplan and global placement"

# The AXI4-Lite registers are word-aligned, take no protection and hold at most 28 bits, so the
# address's byte bits, both protection fields and the top four data bits are read nowhere.
[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot",
  "s_axil_awprot", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"
]
reason = "AXI4-Lite registers are word-aligned, ignore the protection fields and hold at most 28 bits"

# The interface reserves the top eight bits of the egress descriptor and the low 25 bits of the
# retransmit request, which are driven with 0.
[[allow]]
what = "constant_output"
names = [
  "egr_desc[32]", "egr_desc[33]", "egr_desc[34]", "egr_desc[35]", "egr_desc[36]", "egr_desc[37]",
  "egr_desc[38]", "egr_desc[39]", "rtx_data[0]", "rtx_data[1]", "rtx_data[2]", "rtx_data[3]",
  "rtx_data[4]", "rtx_data[5]", "rtx_data[6]", "rtx_data[7]", "rtx_data[8]", "rtx_data[9]",
  "rtx_data[10]", "rtx_data[11]", "rtx_data[12]", "rtx_data[13]", "rtx_data[14]", "rtx_data[15]",
  "rtx_data[16]", "rtx_data[17]", "rtx_data[18]", "rtx_data[19]", "rtx_data[20]", "rtx_data[21]",
  "rtx_data[22]", "rtx_data[23]", "rtx_data[24]"
]
reason = "reserved bits of the egress descriptor and the retransmit request, 0 as the interface specifies"
