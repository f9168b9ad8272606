# Timing ECO on the routed database

source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] grid_eco.tcl]

open_stage 7_route

# Add the straps that the level's grid takes after routing, before the wires are timed
grid_eco

read_tree_constraints
source_hook eco
set block [ord::get_db_block]

# Time the routed wires
extract_routed 8_eco_routed
report_stage 8_eco_routed

# Record each instance's master, place and nets
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $snapshot
}

# Legalize and route what changed since a snapshot
# Every other cell is locked in place for the legalizer, then given back its status. Each net whose
# pins changed, moved or were swapped loses its wires, and every signal net without wires is
# routed again. Call between global_route -start_incremental and the changes.
proc route_changes {before} {
  global reports routing_layers route_iterations top_layer
  set block [ord::get_db_block]

  # Legalize the new and resized cells alone
  set changed {}
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $changed]} {
    detailed_placement
  }
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  puts "flow: [llength $changed] new or resized cells"

  # Remove the wires of every net whose pins changed, moved or were swapped
  set touched [dict create]
  set after [instance_snapshot]
  dict for {name record} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $record} {
      continue
    }
    foreach {pin net} [lindex $record 2] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 2] {
        dict set touched $net 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "flow: [dict size $touched] nets touched, $rewired of them lose their wires"
  global_route -end_incremental

  # Route every signal net that has no wires
  # Repairs may take the wires off the nets that they change themselves.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  puts "flow: $unrouted nets to route"
  if {$unrouted} {
    detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $route_iterations \
      -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_layer
    set channel [open $reports/8_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "flow: $violations router violations after the ECO, report in $reports/8_eco_drc.rpt"

    # Route again from the standing wires while violations are left
    # A level may allow further calls in eco_route_rounds; each goes on from the last one's wires.
    set round 1
    while {$violations > 0 && [info exists ::eco_route_rounds] && $round < $::eco_route_rounds} {
      incr round
      detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_layer
      set channel [open $reports/8_eco_drc.rpt]
      set violations [regexp -all -line {^\s*violation type} [read $channel]]
      close $channel
      puts "flow: $violations router violations after round $round of the ECO route"
    }
  }
}

# Repair on the extracted wires
# A hook may take the whole repair, its routing included, and set eco_done; the steps below
# then stand aside.
set eco_done 0
source_hook eco_repair
if {!$eco_done} {
  set before [instance_snapshot]

  # Repair what the routed wires break
  # Each repair runs only where its check fails, so that a clean database keeps every wire.
  global_route -start_incremental
  puts "flow: [repair_limits 0] slew and load violations repaired"
  if {[worst_slack -max] < $eco_setup_margin} {
    puts "flow: repairing setup, worst [format %.1f [worst_slack -max]] ps"
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    puts "flow: repairing hold, worst [format %.1f [worst_slack -min]] ps"
    allow_hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  route_changes $before
}

# Repair hold at the scan enable's ends on the routed wires
extract_routed 8_eco_scan_enable
set before [instance_snapshot]
global_route -start_incremental
allow_hold_cells
puts "flow: [repair_scan_enable_hold $eco_hold_margin] delay cells on the scan enable"
route_changes $before

# Balance the ends that miss a margin at either corner
# The repairs above leave ends whose setup and hold windows are both narrow; see balance.tcl.
# A change can reroute a net that other ends share, so balancing runs again on the new wires.
if {![info exists balance_hold_margin]} {
  set balance_hold_margin $eco_hold_margin
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  extract_routed 8_eco_balance
  if {![llength [narrow_ends $eco_setup_margin $balance_hold_margin]]} {
    break
  }
  set before [instance_snapshot]
  global_route -start_incremental
  allow_hold_cells
  set kept [balance_ends $eco_setup_margin $balance_hold_margin $balance_buffers]
  puts "flow: $kept balancing changes kept in round $round"
  route_changes $before
  if {!$kept} {
    break
  }
}

# Time the result
extract_routed 8_eco
report_stage 8_eco

save_stage 8_eco
