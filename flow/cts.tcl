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
# Size each bank's clock driver so that the bank's registers meet the engine's mean arrival
# The tree balances a bank's pin against the insertion delay of its timing view, which left the
# banks' registers about 15 ps ahead of the engine's at both corners in flat timing (run 7). The
# bank's own mean register arrival comes with its views. A pin's arrival is its late rising
# arrival at the first corner, less the constraints' late derate of 5%.
if {[info exists bank_alignment_cells]} {
  set corner [lindex $corners 0]
  set channel [open $bank_views/rob_bank_$corner.mean]
  set bank_mean [string trim [read $channel]]
  close $channel
  set target [mean_clock_arrival clk_core $corner]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rob_bank"} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk_core"]
    set net [[$inst findITerm clk_core] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      puts "flow: [$inst getName] has no clock driver of its own, left as it is"
      continue
    }
    set original [$driver getMaster]
    set best $original
    set best_gap [expr {$target - [get_property $pin arrival_max_rise] / 1.05 - $bank_mean}]
    set first_gap $best_gap
    foreach name $bank_alignment_cells {
      set master [[ord::get_db] findMaster $name]
      $driver swapMaster $master
      set gap [expr {$target - [get_property $pin arrival_max_rise] / 1.05 - $bank_mean}]
      if {abs($gap) < abs($best_gap) && [get_property $pin slew_max] <= $clock_slew} {
        set best $master
        set best_gap $gap
      }
    }
    $driver swapMaster $best
    puts [format "flow: %s clock driver %s, registers %.1f ps from the engine's mean at %s (%.1f before)" \
      [$inst getName] [$best getName] [expr {-$best_gap}] $corner [expr {-$first_gap}]]
  }
  detailed_placement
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
