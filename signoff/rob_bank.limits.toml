# Bangweulu-ROB bank partition
kind = "block"
kit = "asap7"
cells = 74000                   # twice the bank's planned 37,000 synthesized cells at 16 lanes

[limits]
ir_drop_pct = 1.0               # the bank's share of 3% per rail; the engine level keeps 2.0

[routing]
top_layer = "M6"                # partitions route M1 to M6
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.64                # core clock 1.5625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.019]

# Outline at 63% utilization of what the routed bank holds (64.3% of 175.68 x 161.98 um in run 4),
# with the core height rounded up to 2.16 um: 180.00 x 170.64 um
[[goal]]
figure = "die_area_um2"
max = 30720
