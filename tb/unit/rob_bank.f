rtl/rob_pkg.sv
tb/models/icg_asap7.sv
tb/models/fakeram_256x128.sv
rtl/rob_clock_gate.sv
rtl/rob_sram.sv
rtl/rob_fp32_add.sv
rtl/rob_bf16_round.sv
rtl/rob_lane.sv
rtl/rob_bank_write.sv
rtl/rob_window.sv
rtl/rob_readahead.sv
rtl/rob_bank_out.sv
rtl/rob_bank.sv
tb/unit/rob_bank_tb.sv
