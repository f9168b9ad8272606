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
# The scan enable is held at 0 in the functional mode, so its port net is repaired explicitly.
estimate_parasitics -placement
repair_design -case_ports

# Legalize, then repair setup on placement estimates
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

save_stage 5_place
