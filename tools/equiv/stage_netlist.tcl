# Netlist of a layout stage

source flow/setup.tcl

# Write the stage as a netlist without power pins
open_stage $::env(EQUIV_STAGE)
write_verilog $::env(EQUIV_NETLIST)
puts "equiv: wrote $::env(EQUIV_NETLIST)"
