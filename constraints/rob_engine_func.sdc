# Engine level, functional mode
# Times in ps, loads in fF

# clocks
# clk_axil is clk_core divided by two in the chip's clock controller, with rising edges aligned.
create_clock -name clk_core -period 640 -waveform {0 320} [get_ports clk_core]
create_clock -name clk_axil -period 1280 -waveform {0 640} [get_ports clk_axil]
set_clock_uncertainty -setup 19 [get_clocks {clk_core clk_axil}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axil}]

# The two clock ports may be up to 10 ps apart at the engine's pins, as the integration notes allow,
# so paths between the clocks carry that skew on top of the general uncertainty.
set_clock_uncertainty -setup 29 -from [get_clocks clk_core] -to [get_clocks clk_axil]
set_clock_uncertainty -setup 29 -from [get_clocks clk_axil] -to [get_clocks clk_core]
set_clock_uncertainty -hold 18 -from [get_clocks clk_core] -to [get_clocks clk_axil]
set_clock_uncertainty -hold 18 -from [get_clocks clk_axil] -to [get_clocks clk_core]

# scan off
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps every reset behind its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds the scan inputs still, as the integration notes require, so their long
# wires to the banks carry no functional path.
set_case_analysis 0 [get_ports scan_in*]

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

# ingress, reverse signals included
set core_outside [at_mean_arrival clk_core]
set ingress_inputs [get_ports {ing_valid* ing_data* ing_desc* ing_req*}]
set ingress_outputs [get_ports {ing_credit* ing_link_up}]
set_input_delay {*}$core_outside -max 290 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 290 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# egress, reverse signals included
set egress_inputs [get_ports egr_credit]
set egress_outputs [get_ports {egr_valid egr_data* egr_desc* egr_link_up}]
set_input_delay {*}$core_outside -max 260 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 260 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# retransmit requests, reverse signal included
set_input_delay {*}$core_outside -max 350 [get_ports rtx_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rtx_ready]
set_output_delay {*}$core_outside -max 350 [get_ports {rtx_valid rtx_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rtx_valid rtx_data*}]

# AXI4-Lite
set axil_outside [at_mean_arrival clk_axil]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$axil_outside -max 640 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 640 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# scan ports, idle in this mode
# The tester holds them still while scan is off, so the outside takes only 10 ps of the cycle.
# The hold budget is shift mode's, which the flow repairs with the cases lifted.
set_input_delay {*}$core_outside -max 10 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max 10 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# Both reset pins are asynchronous and reach only the first stage of their synchronizer,
# so they keep a bound of one core period and no hold check.
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_core_n rst_axil_n}]
# The synchronizer absorbs any hold miss of the asynchronous pins.
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n}]
