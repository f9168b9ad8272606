rtl/rob_pkg.sv
tb/models/icg_asap7.sv
rtl/rob_clock_gate.sv
rtl/rob_reset_sync.sv
rtl/rob_csr_counter.sv
rtl/rob_csr.sv
rtl/rob_alloc.sv
rtl/rob_ingress.sv
rtl/rob_seen.sv
rtl/rob_xbar_check.sv
rtl/rob_xbar_west.sv
rtl/rob_xbar_repeater.sv
rtl/rob_xbar_east.sv
rtl/rob_xbar.sv
rtl/rob_spine_merge.sv
rtl/rob_spine_pipe.sv
rtl/rob_egress.sv
rtl/rob_rtx.sv
rtl/rob_engine.sv
tb/unit/rob_engine_smoke_pkg.sv
tb/unit/rob_bank_standin.sv
tb/unit/rob_engine_smoke_tb.sv
