rtl/rob_pkg.sv
tb/models/icg_asap7.sv
rtl/rob_clock_gate.sv
rtl/rob_fp32_add.sv
rtl/rob_bf16_round.sv
rtl/rob_lane.sv
tb/unit/rob_lane_tb.sv
