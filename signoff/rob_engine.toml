# Engine level sign-off
include = ["signoff/rob_engine.limits.toml", "signoff/rob_engine_bumps.toml"]
design = "design.json"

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
