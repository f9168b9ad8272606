# Abstract and timing views of a hardened level

source [file join [file dirname [info script]] closing.tcl]

set view [lindex $corners 0]
set views $level_dir/views
file mkdir $views
set stage $::env(VIEW_STAGE)
open_stage $stage

# Read the constraints without driving cells
# The timing model would count the clock port's driving cell into every arc, and the parent level
# adds its own driver; the constraints leave set_driving_cell out under VIEW_WITHOUT_DRIVERS.
set ::env(VIEW_WITHOUT_DRIVERS) 1

# Propagate the clock from the tree stage (6_cts) on
regexp {^([0-9]+)_} $stage -> stage_number
if {$stage_number >= 6} {
  read_tree_constraints
} else {
  read_constraints
  set_routing_layers -signal $routing_layers
}

# Time the wires as routed, or else as placed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed views_$view
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
# The scan enable is freed, so that the model carries its checks for the parent's shift mode. The
# parent's functional mode holds it low at its own port.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
puts "flow: wrote $views/${level}_$view.lib"

# Write the mean register arrival of this corner, which the parent level's tree follows
set channel [open $views/${level}_$view.mean w]
puts $channel [format %.2f [mean_clock_arrival clk_core $view]]
close $channel

# Write the abstract once, from the slow-corner session
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "flow: wrote $views/$level.lef"
}
