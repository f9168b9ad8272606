# Repair rounds of the router's own

# Repair, route and extract in rounds
# Each round works on extracted wires and is undone if it loses, which the plain repair on
# estimates after a read of the constraints could not promise.
set bottom_layer [lindex [split $::routing_layers -] 0]
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -droute_end_iter $::route_iterations -bottom_routing_layer $bottom_layer \
    -top_routing_layer $::top_layer]
set ::eco_done 1
