# Abstract and timing views of a hardened level

source [file join [file dirname [info script]] setup.tcl]

set view [lindex $corners 0]
set views $level_dir/views
file mkdir $views
open_stage $::env(VIEW_STAGE)

# Read the constraints without driving cells
# The timing model would count the clock port's driving cell into every arc, and the parent level
# adds its own driver; the constraints leave set_driving_cell out under VIEW_WITHOUT_DRIVERS.
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_constraints
set_routing_layers -signal $routing_layers

# Write the timing model of this corner
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
puts "flow: wrote $views/${level}_$view.lib"

# Write the abstract once, from the slow-corner session
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "flow: wrote $views/$level.lef"
}
