# Flat timing across the engine and its banks

set started [clock seconds]
set corner $::env(FLAT_CORNER)
set corner_name [dict get {ss slow ff fast} $corner]
set platform $::env(PLATFORM_DIR)
set report_file $::env(FLAT_REPORT)
set sdc $::env(FLAT_SDC)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set engine_stage $::env(FLAT_ENGINE_STAGE)
set engine_wires $::env(FLAT_ENGINE_WIRES)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spefs $::env(FLAT_BANK_SPEFS)
set_thread_count $::env(FLAT_THREADS)
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set path_count 10

# Report and verdict
set report {}
set failures {}

proc say {line} {
  lappend ::report $line
}

proc progress {line} {
  puts "flat: $line"
}

proc section {title} {
  say ""
  say $title
  say [string repeat - [string length $title]]
  progress $title
}

proc fail {check text} {
  lappend ::failures "FAIL $check: $text"
  puts "flat: FAIL $check: $text"
}

proc write_report {} {
  set channel [open $::report_file w]
  puts $channel "Flat timing at the $::corner_name corner"
  puts $channel [string repeat = [string length "Flat timing at the $::corner_name corner"]]
  foreach line $::report {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Result"
  puts $channel "------"
  if {[llength $::failures]} {
    foreach line $::failures {
      puts $channel $line
    }
  } else {
    puts $channel "PASS"
  }
  puts $channel ""
  puts $channel "Run time [expr {[clock seconds] - $::started}] s, $::env(FLAT_THREADS) threads"
  close $channel
}

# Stop on an input fault, after the report says why
proc stop {check text} {
  fail $check $text
  write_report
  puts "flat: $::corner_name corner FAIL, report in $::report_file"
  exit 1
}

# Run one section, so that a fault in it fails the run but not the rest of the report
# A section that stops or writes nothing fails, as a missing figure would pass unseen.
proc run_section {title body} {
  section $title
  set length [llength $::report]
  if {[catch {uplevel #0 $body} message]} {
    fail $title "could not run: $message"
  } elseif {[llength $::report] == $length} {
    fail $title "the section is empty"
  }
}

# The bank instance that holds an object, or nothing at the engine level
proc bank_of {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $::banks} {
    return $head
  }
  return ""
}

# Midway between the early and late rising clock arrival at a pin
# The pin properties give the propagated arrival, so an ideal clock is read from report_arrival.
proc clock_arrival {pin} {
  if {!$::tree && [bank_of [get_full_name $pin]] eq ""} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return ""
    }
  } else {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# The leaf pin that drives a net, or the input port
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return $port
    }
  }
  return ""
}

# The clock pin of the register that owns a pin
proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc path_row {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  format "%9.1f  %s -> %s" [get_property $path slack] $start $end
}

proc worst_slack_of {paths} {
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# Check the inputs
section "Inputs"
set missing {}
foreach file [concat [list $sdc $engine_netlist $engine_spef $bank_netlist] $bank_spefs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop files "missing [join $missing {, }]"
}
regexp {^([0-9]+)_} $engine_stage -> stage_number
set tree [expr {$stage_number >= 6}]
say "Engine netlist: $engine_netlist (stage $engine_stage)"
say "Engine wires: $engine_spef ($engine_wires)"
say "Bank netlist: $bank_netlist"
set instance 0
foreach spef $bank_spefs {
  say "Bank wires, u_bank$instance: $spef (extracted)"
  incr instance
}
say "Constraints: $sdc, clocks [expr {$tree ? "propagated" : "ideal at the engine level"}]"
say "ASAP7 has one set of RC rules, so one extraction serves both max and min RC."
if {$engine_wires ne "extracted"} {
  say "ESTIMATE: the engine's wires are estimated from its placement, so every figure below is an estimate."
}

# Refuse wires older than their netlist
foreach {netlist spefs} [list $engine_netlist [list $engine_spef] $bank_netlist $bank_spefs] {
  foreach spef $spefs {
    if {[file mtime $spef] < [file mtime $netlist]} {
      stop files "$spef is older than $netlist"
    }
  }
}

# Find the thresholds that the netlists use
set thresholds {}
foreach netlist [list $engine_netlist $bank_netlist] {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach {match vt} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
    dict set thresholds $vt 1
  }
}
unset text

# Read the cells of this corner
set tag [dict get $corner_tags $corner]
foreach vt [dict keys $thresholds] {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
}
say "Cells: ASAP7 $tag libraries of [join [lmap vt [dict keys $thresholds] {dict get {L LVT R RVT SL SLVT} $vt}] {, }]"

# The SRAM has a typical view only, so it serves both corners under a 10% derate.
read_liberty $platform/lib/NLDM/$sram_master.lib
say "SRAM: $sram_master typical view with 10% derate, so figures through its arcs are estimates"

# Link the banks' netlist in place of the black box
read_verilog $engine_netlist
read_verilog $bank_netlist
if {![link_design -no_black_boxes rob_engine]} {
  stop link "a cell of $engine_netlist or $bank_netlist has no library cell or module"
}
set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "rob_bank"} {
    lappend banks [get_full_name $cell]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != [llength $bank_spefs]} {
  stop files "[llength $banks] bank instances, but [llength $bank_spefs] bank SPEF files"
}
foreach bank $banks {
  if {![llength [get_cells -quiet $bank/*]]} {
    stop link "$bank holds no cells"
  }
}
progress "linked rob_engine with [llength $banks] banks"

# Read the wires of each level
read_spef $engine_spef
foreach bank $banks spef $bank_spefs {
  read_spef -path $bank $spef
}
progress "read [expr {[llength $bank_spefs] + 1}] SPEF files"

# Read the constraints
set ::clock_tree_built $tree
read_sdc $sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram_master]

# Find each bank's clock root, the first cell behind its clock pin
set roots {}
foreach bank $banks {
  foreach pin [get_pins -of_objects [get_nets $bank/clk_core]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      dict lappend roots $bank $pin
    }
  }
  if {![dict exists $roots $bank]} {
    stop link "no cell behind $bank/clk_core"
  }
}

# Sort the clock pins of the registers by level, SRAMs apart
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set level [bank_of [get_full_name $pin]]
    if {$level eq ""} {
      set level engine
    }
    if {[get_property [get_property $pin instance] is_memory]} {
      set level "$level memories"
    }
    dict lappend pins $level $pin
  }
  return $pins
}

# Clock arrivals of each level's registers
proc level_arrivals {clock {levels *}} {
  set result {}
  dict for {level pins} [register_pins $clock] {
    if {![string match $levels $level]} {
      continue
    }
    set values {}
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    }
    dict set result $level $values
  }
  return $result
}

# Propagate every clock behind a built tree
# Before the engine has a tree, its registers stay ideal at 0 and each bank's tree is timed from its
# root with the tree's slew aim. The root then gets the banks' mean insertion delay as a negative
# arrival, which is what a balanced engine tree would give it, so the bank registers' mean lands on
# the engine's registers. That stand-in wire carries no derate, because it has no real cells.
if {$tree} {
  set_propagated_clock [all_clocks]
  set assumed_insertion ""
} else {
  set root_pins [concat {*}[dict values $roots]]
  set clock_driver [net_driver [get_property [get_pins [lindex $banks 0]/clk_core] net]]
  set_propagated_clock $root_pins
  set_assigned_delay -net -from $clock_driver -to $root_pins 0
  set_assigned_transition $clock_slew $root_pins
  set bank_values {}
  foreach bank $banks {
    lappend bank_values {*}[dict get [level_arrivals clk_core $bank] $bank]
  }
  set assumed_insertion [lindex [statistics $bank_values] 2]
  set_assigned_delay -net -from $clock_driver -to $root_pins [expr {-$assumed_insertion}]
  foreach side {early late} {
    set_timing_derate -net_delay -$side 1.0 [get_nets -of_objects $clock_driver]
  }
}

# Annotation
# A driver without wires may stand only where the timer does not time it (a constant), where it
# drives nothing, or on the engine's ideal clock nets before its tree.
section "Annotation"
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set kind ""
set skipped [dict create constant 0 unloaded 0 ideal 0]
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {Found ([0-9]+) (partially )?unannotated} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "without wires" : "partly without wires"}]
    continue
  }
  set name [string trim $line]
  if {$kind eq "" || $name eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    lappend unannotated "$name ($kind, not found)"
    continue
  }
  if {[get_property $object is_port]} {
    set net [get_nets -of_objects $object]
  } else {
    set net [get_property $object net]
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  set arrival [get_property $object arrival_max]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    dict incr skipped constant
  } elseif {$loads <= 0} {
    dict incr skipped unloaded
  } elseif {!$tree && [bank_of $name] eq "" && [llength [get_property $object clocks]]} {
    dict incr skipped ideal
  } else {
    lappend unannotated "$name ($kind)"
  }
}
say [format "Drivers without wires: %d constant, %d driving nothing, %d on ideal engine clock nets, %d timed" \
  [dict get $skipped constant] [dict get $skipped unloaded] [dict get $skipped ideal] [llength $unannotated]]
foreach name [lrange $unannotated 0 19] {
  say "  $name"
}
if {[llength $unannotated]} {
  stop annotation "[llength $unannotated] timed drivers lack wires, the first [lindex $unannotated 0]"
}

# Clocks
run_section "Clocks" {
  if {$tree} {
    say "Every clock is propagated through both levels' trees."
  } else {
    say "ESTIMATE: the engine has no clock tree at $engine_stage. Its registers are ideal at 0 ps, and each bank's"
    say "tree is timed from its root with a $clock_slew ps slew, the root [format %.1f $assumed_insertion] ps early (the banks' mean insertion delay)."
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrivals $name [level_arrivals $name]
    set values {}
    dict for {level level_values} [dict get $arrivals $name] {
      if {![string match "* memories" $level]} {
        lappend values {*}$level_values
      }
    }
    lassign [statistics $values] count low mean high
    dict set clock_means $name $mean
    say [format "%s: %d registers, mean arrival %.1f ps, from %.1f to %.1f ps" $name $count $mean $low $high]
  }
  say "The port budgets count from the mean arrival of each clock's registers, SRAMs apart."
}

# Slack
run_section "Slack" {
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set violators [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
    say [format "%-6s WNS %8.1f ps  TNS %10.1f ps  %6d endpoints below zero" $check $wns $tns $violators]
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
      say "       worst [string trimleft [path_row [lindex $worst 0]]]"
    }
    progress [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
    if {$wns < 0} {
      fail $check [format "WNS %.1f ps, TNS %.1f ps at the %s corner" $wns $tns $corner_name]
    }
  }
}

# Paths across a bank boundary
run_section "Paths across a bank boundary" {
  set boundary [get_pins [lmap bank $banks {format %s/* $bank}]]
  foreach {check side} {setup max hold min} {
    say "Worst $check paths:"
    foreach path [lrange [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]] {
      say [path_row $path]
    }
  }
  say ""
  say "Worst slack in ps of paths through each bank's pins, scan pins apart:"
  say [format "%-8s %10s %10s %10s %10s" bank "setup in" "setup out" "hold in" "hold out"]
  foreach bank $banks {
    set row [format %-8s $bank]
    foreach side {max min} {
      foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $bank/*]
        set pins [get_pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] $bank/scan_*]]
        set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        append row [format " %10s" [worst_slack_of $paths]]
      }
    }
    say $row
  }
}

# Paths inside the banks
run_section "Paths inside the banks" {
  set rows {}
  set table {}
  foreach bank $banks {
    set cells [get_cells $bank/*]
    set row [format %-8s $bank]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
      append row [format " %10s" [worst_slack_of $paths]]
      foreach path $paths {
        lappend rows [list $side [get_property $path slack] [path_row $path]]
      }
    }
    lappend table $row
  }
  foreach {check side} {setup max hold min} {
    say "Worst $check paths:"
    set picked [lsearch -all -inline -index 0 $rows $side]
    foreach row [lrange [lsort -real -index 1 $picked] 0 [expr {$path_count - 1}]] {
      say [lindex $row 2]
    }
  }
  say ""
  say [format "%-8s %10s %10s" bank setup hold]
  foreach row $table {
    say $row
  }
}

# Port registers
# Each register that a port path starts or ends at must see its clock within the specification's
# 5% of the period or 30 ps (ASAP7) of the mean arrival that the port budgets count from.
set port_skew_limit 30.0
run_section "Skew at port registers" {
  if {!$tree} {
    say "ESTIMATE: the engine's registers are ideal, so their skew is not measured."
  }
  say [format "%-10s %-9s %6s %9s %9s %9s" interface clock registers "min" "max" "worst"]
  foreach {interface pattern} {ingress ing_* egress egr_* retransmit rtx_* AXI4-Lite s_axil_*} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set registers {}
    if {[llength $inputs]} {
      foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint_clock_pin]
        if {$pin ne "" && ![get_property [get_property $path endpoint] is_port]} {
          dict set registers [get_full_name $pin] [list $pin [get_name [get_property $path endpoint_clock]]]
        }
      }
    }
    if {[llength $outputs]} {
      foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [register_clock_pin [get_property $path startpoint]]
        if {$pin ne ""} {
          dict set registers [get_full_name $pin] [list $pin [get_name [get_property $path startpoint_clock]]]
        }
      }
    }
    if {![dict size $registers]} {
      fail ports "no register found on the $interface port paths"
      continue
    }
    set offsets {}
    set clocks {}
    set worst_name ""
    set worst 0.0
    dict for {name entry} $registers {
      lassign $entry pin clock
      dict set clocks $clock 1
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        fail ports "$name has no clock arrival"
        continue
      }
      set offset [expr {$arrival - [dict get $clock_means $clock]}]
      lappend offsets $offset
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    lassign [statistics $offsets] count low mean high
    say [format "%-10s %-9s %6d %9.1f %9.1f %9.1f  %s" $interface [join [dict keys $clocks] ,] $count $low $high $worst $worst_name]
    if {$tree && abs($worst) > $port_skew_limit} {
      fail ports [format "%s register %s is %.1f ps from the mean, beyond %.0f ps" $interface $worst_name $worst $port_skew_limit]
    }
  }
  say "Offsets in ps from the mean register arrival of each register's clock; limit [format %.0f $port_skew_limit] ps."
  say "Scan and reset ports are left out: scan is idle in this mode and the resets enter synchronizers."
  if {!$tree} {
    fail ports "the engine has no clock tree at $engine_stage, so skew at its port registers is not measured"
  }
}

# Insertion delay of the bank trees against the engine's registers
run_section "Clock insertion across the levels" {
  set core_arrivals [dict get $arrivals clk_core]
  if {![dict exists $core_arrivals engine]} {
    error "no engine register on clk_core"
  }
  say [format "%-8s %9s %9s %9s %9s %9s %12s" level "root" insertion "min" "mean" "max" "SRAM clocks"]
  set means {}
  foreach bank $banks {
    set root [lindex [dict get $roots $bank] 0]
    set root_arrival [clock_arrival $root]
    lassign [statistics [dict get $core_arrivals $bank]] count low mean high
    set sram {}
    if {[dict exists $core_arrivals "$bank memories"]} {
      set sram [dict get $core_arrivals "$bank memories"]
    }
    lassign [statistics $sram] sram_count sram_low sram_mean sram_high
    dict set means $bank $mean
    say [format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %5.1f..%-5.1f" $bank $root_arrival [expr {$mean - $root_arrival}] \
      $low $mean $high $sram_low $sram_high]
  }
  lassign [statistics [dict get $core_arrivals engine]] count low engine_mean high
  say [format "%-8s %9s %9s %9.1f %9.1f %9.1f" engine - - $low $engine_mean $high]
  set bank_means [dict values $means]
  set spread [expr {[tcl::mathfunc::max {*}$bank_means] - [tcl::mathfunc::min {*}$bank_means]}]
  set offset 0.0
  foreach mean $bank_means {
    if {abs($mean - $engine_mean) > abs($offset)} {
      set offset [expr {$mean - $engine_mean}]
    }
  }
  set all {}
  dict for {level values} $core_arrivals {
    if {![string match "* memories" $level]} {
      lappend all {*}$values
    }
  }
  lassign [statistics $all] count low mean high
  say "Arrivals in ps at register clock pins, midway between early and late; root is the first cell behind the bank's clock pin."
  say [format "Bank means spread over %.1f ps; the furthest lies %.1f ps from the engine's mean." $spread $offset]
  say [format "All %d registers arrive between %.1f and %.1f ps, a spread of %.1f ps." $count $low $high [expr {$high - $low}]]
  if {!$tree} {
    say "ESTIMATE: root arrivals and the engine's registers are set, not measured, until the engine has a tree."
  }
  progress [format "bank means spread %.1f ps, furthest %.1f ps from the engine's" $spread $offset]
}

write_report
if {[llength $failures]} {
  puts "flat: $corner_name corner FAIL ([llength $failures] checks), report in $report_file"
  exit 1
}
puts "flat: $corner_name corner PASS, report in $report_file"
