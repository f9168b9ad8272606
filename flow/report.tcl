# Timing and area reports at the slow corner

source [file join [file dirname [info script]] setup.tcl]

# Read a saved stage afresh, as the sign-off does
set stage_name $::env(REPORT_STAGE)
open_stage $stage_name
read_constraints
set_routing_layers -signal $routing_layers
set reports $level_dir/reports
file mkdir $reports

# Time the design on placement estimates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage_name}_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/${stage_name}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/${stage_name}_electrical.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# Group failing endpoints by register bus, start to end
# Bit indexes and cell suffixes are dropped, so that each line names one bus-to-bus path.
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key {}
  foreach pin [list [$path startpoint] [$path pin]] {
    set name [get_full_name $pin]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+_/} $name {/} name
    lappend key $name
  }
  set slack [expr {[$path slack] * 1e12}]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set channel [open $reports/${stage_name}_failing.rpt w]
puts $channel [format "%8s %6s  %s" "slack" "ends" "from -> to"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  lassign $value count worst
  puts $channel [format "%8.1f %6d  %s -> %s" $worst $count {*}$key]
}
close $channel

# Count cells by kind
# Utilization counts cells, taps and macros over the core, as the sign-off does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 taps 0 flops 0 slvt 0 buffers 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILL* $name] && ![string match DECAP* $name]} {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Estimate the static drop of a level fed at its supply pins
# Activity is the default one, so the figure is a check of the grid, not a sign-off number.
set drops {}
if {$grid_fed_at_pins} {
  foreach {net voltage} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    with_output_to_variable text {analyze_power_grid -net $net -fed_at_ports}
    puts $text
    regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop
    append drops [format ", %s drop %.2f%%" $net $drop]
  }
}

set summary [format "%s: %d cells (%d flip-flops, %d buffers, %.1f%% SLVT), %.0f um2 cells, %.0f um2 macros, utilization %.1f%%, WNS %.1f ps, TNS %.0f ps" \
  $stage_name [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] \
  $cell_area $macro_area $utilization $wns $tns]$drops
puts "flow: $summary"
set channel [open $reports/${stage_name}_summary.rpt w]
puts $channel $summary
close $channel
