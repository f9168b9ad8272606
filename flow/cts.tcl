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

# Spread a clock's delay chain from its port towards the tree's root
# The chain starts below the port, while the tree's root sits by the clock's registers, up to
# 400 um away (run 9). Spread over that distance, along the row first and then across, the chain
# also repeats the wire to the root.
proc spread_delay_chain {clock} {
  set block [ord::get_db_block]
  set chain {}
  set net [$block findNet $clock]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "flow: $clock delay chain ends in [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clkdelay_$clock* [$inst getName]]} {
      break
    }
    lappend chain $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  lassign [[lindex $chain 0] getLocation] start_x start_y
  lassign [$inst getLocation] root_x root_y
  set across [expr {abs($root_x - $start_x)}]
  set length [expr {$across + abs($root_y - $start_y)}]
  set count [llength $chain]
  for {set i 1} {$i < $count} {incr i} {
    set distance [expr {$length * $i / $count}]
    if {$distance <= $across} {
      set x [expr {$start_x + ($root_x > $start_x ? 1 : -1) * $distance}]
      set y $start_y
    } else {
      set x $root_x
      set y [expr {$start_y + ($root_y > $start_y ? 1 : -1) * ($distance - $across)}]
    }
    [lindex $chain $i] setLocation [expr {round($x)}] [expr {round($y)}]
  }
  detailed_placement
  return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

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

    # Spread the chain, then make up the delay that the shorter wires lose
    set added 0
    while {$count > 0} {
      set length [spread_delay_chain $follower]
      estimate_parasitics -placement
      set before $gap
      set gap [expr {[mean_clock_arrival $leader $corner] - [mean_clock_arrival $follower $corner]}]
      puts [format "flow: %s chain of %d spread over %.0f um, %.1f ps from %s" $follower $count $length $gap $leader]
      if {$added && $gap >= $before} {
        error "flow: a delay buffer on the spread $follower chain gains nothing"
      }
      if {$gap <= $clock_alignment_tolerance || $gap <= $step / 2} {
        break
      }
      set added 1
      insert_buffer -buffer_cell $clock_delay_cell -net [get_nets -of_objects [get_ports $follower]] \
        -buffer_name clkdelay_$follower -net_name clkdelay_$follower
      incr count
      detailed_placement
    }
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
puts "flow: [repair_scan_enable_hold $hold_margin] delay cells on the scan enable"

# Legalize the new cells
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
