# Netlist of a level for LVS

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

open_stage 9_final

# Write every instance, taps and fill included, with its supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "handoff: wrote $level netlist with taps, fill and supplies to $::env(HANDOFF_NETLIST)"
