# Bank partition, functional mode
# Times in ps, loads in fF

# core clock
create_clock -name clk_core -period 640 -waveform {0 320} [get_ports clk_core]
set_clock_uncertainty -setup 19 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan off
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps every reset behind its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its arcs carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
# Views for the engine are written without drivers, so the clock port's cell is not counted into every arc.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# The engine's wire from a bank pin to its first repeater or spine register loads each output
# with about 18 fF, so the bank sizes its output drivers for 20 fF.
set_load 20 [all_outputs]

# port budgets
# The engine drives every bank input from a register at the spine and receives every
# bank output in a register at the spine, so it keeps 400 ps of each cycle for the wire.
# Those registers' clock to output is at least 25 ps at FF (26.8 ps for SDFHx1 at its lightest
# load, less 5%), which the bank counts on for hold instead of adding its own delay cells.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 25 $data_inputs
# The scan inputs and the scan enable come from the tester through the engine's scan ports, so
# they keep the hold budget of shift mode here too, where the flow repairs their paths.
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
