# Clock tree

source [file join [file dirname [info script]] closing.tcl]

open_stage 5_place
read_constraints
set_routing_layers -signal $routing_layers
source_hook cts

# Build the tree
# The SRAM clock pins stay on the register tree, which balances them with the address, write and
# read registers beside them. Clock wires are priced by the extraction rules on the layers that
# the router will give them.
clock_tree_synthesis -buf_list $clock_buffers -max_slew $clock_slew

# Read the constraints again behind the tree
estimate_parasitics -placement
read_tree_constraints

# Delay a clock's root until its registers meet another clock's mean arrival
# Each pair in clock_alignment names the clock to delay and the one that it follows; the delay
# per buffer is measured after the first one, at the first corner.
if {[info exists clock_alignment]} {
  set corner [lindex $corners 0]
  foreach {follower leader} $clock_alignment {
    set gap [expr {[mean_clock_arrival $leader $corner] - [mean_clock_arrival $follower $corner]}]
    set count 0
    set step 0.0
    while {$gap > $clock_alignment_tolerance && ($step == 0.0 || $gap > $step / 2)} {
      set buffers [expr {$step > 0 ? max(1, int($gap / $step)) : 1}]
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -buffer_cell $clock_delay_cell -net [get_nets -of_objects [get_ports $follower]] \
          -buffer_name clkdelay_$follower -net_name clkdelay_$follower
      }
      incr count $buffers
      detailed_placement
      estimate_parasitics -placement
      set before $gap
      set gap [expr {[mean_clock_arrival $leader $corner] - [mean_clock_arrival $follower $corner]}]
      set step [expr {($before - $gap) / $buffers}]
      if {$step <= 0} {
        error "flow: delay buffers on $follower gain nothing"
      }
    }
    puts [format "flow: %s delayed by %d buffers of %.1f ps, %.1f ps from %s at %s" \
      $follower $count $step $gap $leader $corner]
  }
  read_tree_constraints
  estimate_parasitics -placement
}
report_stage 6_cts_tree

# Repair limits and setup, then hold
repair_limits $limit_margin
repair_timing -setup -setup_margin $setup_margin
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
