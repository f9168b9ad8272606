# Bank partition sign-off
include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/1_synth.v"
def = "build/rob_bank/9_final.def"
gds = "build/rob_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank_shift.sdc"]

# Port budgets at the bank pins, derived in the design plan: the engine keeps 400 ps of each
# cycle for the wire between its spine register and the bank's pin register, and that register's
# clock to output, at least 25 ps at FF, comes before any input changes.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

# The scan inputs come from the tester through the engine's scan ports, in both modes.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after floorplan and global placement"

# The bank takes a reset that the engine has already synchronized, so test_mode, which acts only at
# the engine's synchronizers, is kept as a port of the common test interface and read nowhere.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode acts only at the engine's reset synchronizers; the bank keeps the port of the common test interface"
