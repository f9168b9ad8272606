# Session set-up after placement

# Load both corners unless the caller names them
source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) $closing_corners
}
source [file join [file dirname [info script]] setup.tcl]

set reports $level_dir/reports
file mkdir $reports

# Read the constraints behind a built tree
# The port budgets then count from the registers' mean clock arrival at each corner.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_routing_layers -signal $::routing_layers
}

# Lift the case analysis of the test ports
# Case analysis leaves the nets of constant ports without slews, yet sign-off holds them to the
# limits too. The next read_tree_constraints sets the cases again.
proc lift_test_cases {} {
  foreach port $::test_ports {
    unset_case_analysis [get_ports $port]
  }
}

# Repair slew and load on every net, the test ports' too
# A margin in percent leaves room for the wires still to come; with none, the repair runs only
# where a limit is broken. Returns the count of broken limits found.
proc repair_limits {margin} {
  lift_test_cases
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$violations || $margin > 0} {
    repair_design -slew_margin $margin -cap_margin $margin
  }
  read_tree_constraints
  return $violations
}

# Free the delay cells for hold repair
proc allow_hold_cells {} {
  unset_dont_use $::hold_cells
}

# Extract the routed wires and time them
# One rules file serves both corners, as in sign-off. The port budgets count from the registers'
# mean clock arrival, which the extracted tree moves, so the constraints are read again after.
proc extract_routed {name} {
  global level_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/$name.spef
  read_spef $level_dir/$name.spef
  read_tree_constraints
  puts "flow: extracted $level_dir/$name.spef"
}

# Report slack, clock tree and limits of a stage
# Prints one summary line and keeps the paths in the stage's reports.
proc report_stage {stage} {
  global reports corners
  set line "$stage:"
  foreach corner $corners {
    set setup [expr {[worst_slack -max -scene $corner]}]
    set setup_total [expr {[total_negative_slack -max -scene $corner]}]
    set hold [expr {[worst_slack -min -scene $corner]}]
    set hold_total [expr {[total_negative_slack -min -scene $corner]}]
    append line [format " %s setup %.1f ps (TNS %.0f), hold %.1f ps (TNS %.0f);" \
      $corner $setup $setup_total $hold $hold_total]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_${corner}_hold.rpt
  }

  # Insertion delay and skew of the core clock
  set channel [open $reports/${stage}_clock.rpt w]
  foreach corner $corners {
    set mean [mean_clock_arrival clk_core $corner]
    with_output_to_variable latency {report_clock_latency -scenes $corner -digits 1}
    with_output_to_variable skew {report_clock_skew -scenes $corner -digits 1}
    puts $channel "# $corner: mean register arrival [format %.1f $mean] ps"
    puts $channel $latency
    puts $channel $skew
    regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $latency -> early late
    append line [format " %s clock mean %.1f ps (%.1f to %.1f);" $corner $mean $early $late]
  }
  close $channel

  # Count the broken limits, the test ports' nets too
  lift_test_cases
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  read_tree_constraints
  set channel [open $reports/${stage}_electrical.rpt]
  set broken [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  append line " $broken limit violations"

  puts "flow: $line"
  set channel [open $reports/${stage}_summary.rpt w]
  puts $channel $line
  close $channel
}

# Repair hold at the scan enable's ends
# The functional constraints hold scan_en low, so the timing repairs never see its tree, while
# shift mode times it with a hold budget of 0 ps. Its functional budget is the same, so with the
# case lifted its ends show shift mode's hold checks. Each round puts the slowest delay cell before
# the failing pins of each net. Returns the count of cells added.
proc repair_scan_enable_hold {margin} {
  set cell [lindex $::hold_cells end]
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    unset_case_analysis [get_ports scan_en]
    set failing {}
    set worst 1e3
    foreach corner $::corners {
      foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scene $corner \
                      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path pin]
        set worst [expr {min($worst, [$path slack] / 1e-12)}]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $failing $net] || $pin ni [dict get $failing $net]} {
          dict lappend failing $net $pin
        }
      }
    }
    puts [format "flow: scan enable hold round %d: %d nets, worst %.1f ps" $round [dict size $failing] $worst]
    if {![dict size $failing]} {
      break
    }
    dict for {net pins} $failing {
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name scan_enable_hold \
        -net_name scan_enable_hold
      incr added
    }
  }
  read_tree_constraints
  return $added
}
