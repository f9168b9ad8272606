# Bank partition, scan shift mode
# Times in ps, loads in fF

# shift clock
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
set_clock_uncertainty -setup 19 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test mode on
# Shift mode lets the reset pins act at once. The scan enable stays free, so that its tester
# budget is timed into every scan flip-flop and clock gate, at shift and capture edges alike.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its arcs carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# The engine's wire from a bank pin to its first repeater or spine register loads each output
# with about 18 fF, so the bank sizes its output drivers for 20 fF.
set_load 20 [all_outputs]

# port budgets
# The tester's own budget: 30% of the shift period each way. Only the scan inputs and the scan
# enable come from the tester; every other input comes from a spine register, as in functional
# mode, whose clock to output is at least 25 ps at FF.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 25 $data_inputs
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
