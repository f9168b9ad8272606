# Placement

source [file join [file dirname [info script]] setup.tcl]

open_stage 4_pdn
read_constraints
set_routing_layers -signal $routing_layers
source_hook place

# Spread the cells for timing and routing room
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

# Repair slew, load and fanout
# Case analysis holds the test ports still in the functional mode and leaves their nets without
# slews, so the cases are lifted for the repair and set again after it.
estimate_parasitics -placement
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
read_constraints
set_routing_layers -signal $routing_layers

# Legalize, then repair setup on placement estimates
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

save_stage 5_place
