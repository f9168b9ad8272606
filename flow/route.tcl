# Routing

source [file join [file dirname [info script]] closing.tcl]

open_stage 6_cts
read_tree_constraints
source_hook route

# Route globally
# An overflow stops the stage here, before the long detailed route.
global_route -verbose -congestion_report_file $reports/7_route_congestion.rpt
estimate_parasitics -global_routing
read_tree_constraints
report_stage 7_route_global

# Repair on the global routes
global_route -start_incremental
repair_limits $limit_margin
repair_timing -setup -setup_margin $setup_margin
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_tree_constraints
report_stage 7_route_repaired
write_db $level_dir/7_route_global.odb
puts "flow: wrote $level_dir/7_route_global.odb"

# Route in detail
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_layer

# Count the router's violations
set channel [open $reports/7_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "flow: $violations router violations, report in $reports/7_route_drc.rpt"

save_stage 7_route
