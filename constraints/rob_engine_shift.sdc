# Engine level, scan shift mode
# Times in ps, loads in fF

# shift clocks
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_axil -period 10000 -waveform {0 5000} [get_ports clk_axil]
set_clock_uncertainty -setup 19 [get_clocks {clk_core clk_axil}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axil}]
set_clock_uncertainty -setup 29 -from [get_clocks clk_core] -to [get_clocks clk_axil]
set_clock_uncertainty -setup 29 -from [get_clocks clk_axil] -to [get_clocks clk_core]
set_clock_uncertainty -hold 18 -from [get_clocks clk_core] -to [get_clocks clk_axil]
set_clock_uncertainty -hold 18 -from [get_clocks clk_axil] -to [get_clocks clk_core]

# test mode on
# Shift mode lets the reset pins act at once. The scan enable stays free, so that its tester
# budget is timed into every scan flip-flop and clock gate, at shift and capture edges alike.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  # The chip's clock tree drives each clock pin from a leaf buffer of its own, which the
  # integration notes set at the strength of BUFx8 at least.
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_axil}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# port budgets
# The tester's own budget: 30% of the shift period each way, on the core clock for every
# port but AXI4-Lite, which keeps its own clock.
set core_outside [at_mean_arrival clk_core]
set axil_outside [at_mean_arrival clk_axil]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set core_inputs [get_ports -filter "direction == input" {ing_* egr_* rtx_* scan_* test_mode rst_*}]
set core_outputs [get_ports -filter "direction == output" {ing_* egr_* rtx_* scan_*}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$axil_outside -max 3000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 3000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
