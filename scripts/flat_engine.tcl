# Engine netlist and wires for flat timing

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set stage $::env(FLAT_ENGINE_STAGE)
set output $::env(FLAT_ENGINE_OUTPUT)
set wires $::env(FLAT_ENGINE_WIRES)
open_stage $stage

# Read the constraints, behind the tree from the tree stage on
regexp {^([0-9]+)_} $stage -> stage_number
set ::clock_tree_built [expr {$stage_number >= 6}]
read_constraints
set_routing_layers -signal $routing_layers

# Write the netlist without cells that have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output.v
puts "flat: wrote $output.v"

# Extract routed wires, or estimate them from the placement
if {$wires eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output.spef
} else {
  estimate_parasitics -placement -spef_file $output.spef
}
puts "flat: wrote $output.spef ($wires)"
