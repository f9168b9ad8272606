rtl/rob_pkg.sv
tb/models/icg_asap7.sv
rtl/rob_clock_gate.sv
rtl/rob_csr_counter.sv
rtl/rob_csr.sv
tb/unit/rob_csr_tb.sv
