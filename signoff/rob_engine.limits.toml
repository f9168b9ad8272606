# Bangweulu-ROB engine level
kind = "block"
kit = "asap7"
cells = 57000                   # twice the engine level's own planned 28,500 cells; banks are hardened

[limits]
ir_drop_pct = 2.0               # the engine level's share of 3% per rail; each bank keeps 1.0

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name = "clk_axil"
modes = ["func"]
period_ns = 1.28                # core clock divided by two, synchronous
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.019]

# Reverse signals of each stream carry the stream's budget
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained workload: accepted ingress beats as a share of four per cycle
[[goal]]
figure = "bench_ingress_rate_pct"
min = 99.0

# Outline that follows from banks of 180.00 x 170.64 um, the 112.32 um spine and a 2:1 aspect ratio:
# 915.84 x 457.92 um
[[goal]]
figure = "die_area_um2"
max = 419400
