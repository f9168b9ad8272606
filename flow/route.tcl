# Routing

source [file join [file dirname [info script]] closing.tcl]

open_stage 6_cts
read_tree_constraints
source_hook route

# Space the port wires that cross a block
# Ports at the middle of the north edge reach the spine over bank 2 on the one layer allowed there.
# Packed side by side on that layer, their coupling grew from 7 to 23 fF and a scan input's wire
# broke sign-off's slew limit (run 9), so each keeps a free track either side.
if {[info exists crossing_port_spacing]} {
  set block [ord::get_db_block]
  set crossing_nets {}
  set reach [expr {round($crossing_port_reach * [$block getDbUnitsPerMicron])}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set outline [$inst getBBox]
      if {$x > [$outline xMin] && $x < [$outline xMax]
          && ($y >= [$outline yMax] && $y - [$outline yMax] <= $reach
              || $y <= [$outline yMin] && [$outline yMin] - $y <= $reach)} {
        lappend crossing_nets [[$bterm getNet] getName]
        break
      }
    }
  }
  create_ndr -name crossing_port -spacing [list $top_layer $crossing_port_spacing]
  foreach net [lsort -unique $crossing_nets] {
    assign_ndr -ndr crossing_port -net $net
  }
  puts "flow: [llength [lsort -unique $crossing_nets]] port nets that cross a block keep $crossing_port_spacing um on $top_layer"
}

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
