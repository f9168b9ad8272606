# Scan chain stitching

# Open the placed stage when the script runs on its own
set scan_standalone [expr {![info exists ::level]}]
if {$scan_standalone} {
  source [file join [file dirname [info script]] setup.tcl]
  open_stage $::env(SCAN_INPUT)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock
set scan_plan [dict get {
  rob_bank   {clk_core {0 1 2 3}}
  rob_engine {clk_core {32 33 34 35 36 37 38} clk_axil {39}}
} $level]

# Free the tie net of the scan inputs
# The swap marked it untouchable so that repair leaves it alone until now.
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "flow: no scan_tie_low net; run the scan swap first"
}
$tie_net setDoNotTouch 0

# Find the input or output signal pins of an instance
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Find the pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock net back to its port
# Buffers, inverters and clock gates are passed; the result is the port and the number of
# inversions on the way.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root [list "" 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] 0]
    }
  }
  set driver [net_driver $net]
  if {[lindex $root 0] eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      set input [signal_pins $inst INPUT]
    }
    if {[llength $input] == 1 && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
      if {[string match INV* $master]} {
        lset root 1 [expr {[lindex $root 1] + 1}]
      }
    }
  }
  dict set clock_roots $name $root
  return $root
}

# Sort the scan flip-flops by clock
set domain_flops [dict create]
foreach clock [dict keys $scan_plan] {
  dict set domain_flops $clock {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "flow: [$inst getName] ($master) is not a rising-edge scan flip-flop"
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne $tie_net} {
    error "flow: [$inst getName] has its scan input on another net than scan_tie_low; stitch only once"
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] clock inversions
  if {![dict exists $domain_flops $clock] || $inversions % 2} {
    error "flow: [$inst getName] is clocked from '$clock' with $inversions inversions"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Map a point to its position along the pin edge and its depth from it
set die [$block getDieArea]
proc edge_coordinates {edge x y} {
  global die
  switch $edge {
    south {list $x [expr {$y - [$die yMin]}]}
    north {list $x [expr {[$die yMax] - $y}]}
    west  {list $y [expr {$x - [$die xMin]}]}
    east  {list $y [expr {[$die xMax] - $x}]}
  }
}

# Find where a port is placed
proc port_location {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow: no port $name"
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    return [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMax]]
  }
  return [list $x $y]
}

# Order flip-flops in bands across their depth, sweeping along the edge
# Each band's sweep starts at the end nearer to the previous point. The band height balances
# the sweeps across the group against the steps inside a band: for n flip-flops over a group
# of width w and depth d it is about sqrt(3 w d / n).
proc band_order {flops outward start} {
  global dbu
  if {![llength $flops]} {
    return [list {} $start]
  }
  set along [lmap flop $flops {lindex $flop 1}]
  set depth [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along])}]
  set low [tcl::mathfunc::min {*}$depth]
  set height [expr {max(1, [tcl::mathfunc::max {*}$depth] - $low)}]
  set band [expr {max(0.27 * $dbu, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $low) / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set previous $start
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    set first [lindex $row 0 1]
    set last [lindex $row end 1]
    if {abs($last - $previous) < abs($first - $previous)} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set previous [lindex $row end 1]
  }
  return [list $order $previous]
}

# Plan the chains of each clock
# The flip-flops of a clock are cut into one strip a chain along the edge that holds the scan
# ports. Each chain runs out from that edge through one half of its strip and back through the
# other, so that both of its ends lie near its ports.
set chain_flops [dict create]
set chain_clock [dict create]
set chain_wire [dict create]
dict for {clock chains} $scan_plan {
  set flops [dict get $domain_flops $clock]
  set count [llength $flops]
  if {$count < [llength $chains]} {
    error "flow: $count flip-flops on $clock for [llength $chains] chains"
  }

  # Find the edge of the ports
  set sum_x 0.0
  set sum_y 0.0
  foreach chain $chains {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
      lassign [port_location $port] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {$sum_x / (2 * [llength $chains])}]
  set y [expr {$sum_y / (2 * [llength $chains])}]
  set distances [dict create \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]

  # Keep the flip-flops of each clock gate together
  # After the tree, registers behind different gates sit tens of ps apart, so a hop between them
  # needs hold buffers. The gates' groups are laid along the edge by their mean position, and the
  # strips are cut from that order.
  set group_sum [dict create]
  set group_size [dict create]
  set placed {}
  foreach flop $flops {
    lassign $flop inst x y
    set group [[[$inst findITerm CLK] getNet] getName]
    lassign [edge_coordinates $edge $x $y] along depth
    dict incr group_size $group
    if {![dict exists $group_sum $group]} {
      dict set group_sum $group 0.0
    }
    dict set group_sum $group [expr {[dict get $group_sum $group] + $along}]
    lappend placed [list $inst $along $depth $group]
  }
  set placed [lsort -integer -index 1 $placed]
  set placed [lsort -index 3 $placed]
  set placed [lsort -real -index 4 [lmap flop $placed {
    set group [lindex $flop 3]
    concat $flop [expr {[dict get $group_sum $group] / [dict get $group_size $group]}]
  }]]
  set by_position [lsort -real -index 1 [lmap chain $chains {
    lassign [edge_coordinates $edge {*}[port_location scan_in\[$chain\]]] in_along
    lassign [edge_coordinates $edge {*}[port_location scan_out\[$chain\]]] out_along
    list $chain [expr {($in_along + $out_along) / 2.0}] $in_along $out_along
  }]]
  set start 0
  set index 0
  foreach entry $by_position {
    lassign $entry chain - in_along out_along
    set size [expr {$count / [llength $chains] + ($index < $count % [llength $chains])}]
    set strip [lrange $placed $start [expr {$start + $size - 1}]]
    incr start $size
    incr index

    # Run out through the half nearer the scan input and back through the other
    # Each half visits its groups from the edge inward, or back, and sweeps each group in bands.
    set half [expr {($size + 1) / 2}]
    set lower [lrange $strip 0 [expr {$half - 1}]]
    set upper [lrange $strip $half end]
    if {$in_along <= $out_along} {
      set halves [list $lower $upper]
    } else {
      set halves [list $upper $lower]
    }
    set order {}
    set previous $in_along
    foreach leg $halves outward {1 0} {
      set groups [dict create]
      set depth_sum [dict create]
      foreach flop $leg {
        set group [lindex $flop 3]
        dict lappend groups $group [lrange $flop 0 2]
        if {![dict exists $depth_sum $group]} {
          dict set depth_sum $group 0.0
        }
        dict set depth_sum $group [expr {[dict get $depth_sum $group] + [lindex $flop 2]}]
      }
      set visits [lmap group [dict keys $groups] {
        list $group [expr {[dict get $depth_sum $group] / [llength [dict get $groups $group]]}]
      }]
      set visits [lsort -real -index 1 $visits]
      if {!$outward} {
        set visits [lreverse $visits]
      }
      set sweep $outward
      foreach visit $visits {
        lassign [band_order [dict get $groups [lindex $visit 0]] $sweep $previous] part previous
        lappend order {*}[lmap flop $part {lindex $flop 0}]
        set sweep [expr {!$sweep}]
      }
    }

    # Keep a synchronizer's first stage off the chain's end
    # Its input is asynchronous, so the tester would see a metastable bit.
    if {[string match *.stage1_n* [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    dict set chain_flops $chain $order
    dict set chain_clock $chain $clock

    # Measure the chain's wire from port to port
    set points [list [port_location scan_in\[$chain\]]]
    foreach inst $order {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend points [port_location scan_out\[$chain\]]
    set total 0
    set longest 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      incr total $step
      set longest [expr {max($longest, $step)}]
    }
    dict set chain_wire $chain [list [expr {$total / double($dbu)}] [expr {$longest / double($dbu)}]]
  }
}

# Find or make the net on a pin
proc pin_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} $name _]]
    $iterm connect $net
  }
  return $net
}

# Find or make the net on a port
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove buffers and ties that no longer drive anything
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > ($driver ne "NULL")} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set upstream NULL
    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs] == 1} {
      set upstream [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Link the flip-flops of every chain
set linked 0
dict for {chain order} $chain_flops {
  set source [port_net scan_in\[$chain\]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [pin_net [$inst findITerm QN]]
    incr linked
  }

  # Drive the scan output from the last flip-flop
  # Synthesis tied the port low, usually through a buffer of its own, which now takes the end of
  # the chain. Any other driver gives way to a new buffer, and the tie goes once it drives nothing.
  set port [$block findBTerm scan_out\[$chain\]]
  set output_net [$port getNet]
  set driver NULL
  if {$output_net ne "NULL"} {
    set driver [net_driver $output_net]
  }
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
      && [llength [$output_net getBTerms]] == 1 && [llength [$output_net getITerms]] == 1} {
    set input [lindex [signal_pins [$driver getInst] INPUT] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    remove_unloaded $old
  } else {
    if {$output_net ne "NULL"} {
      $port disconnect
      remove_unloaded $output_net
    }
    set output_net [odb::dbNet_create $block scan_out_net_$chain]
    $port connect $output_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flop_threshold] scan_out_buffer_$chain]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output_net
  }
}
remove_unloaded $tie_net
puts "flow: linked $linked scan flip-flops into [dict size $chain_flops] chains"

# Follow a net through buffers and inverters
# Returns the kind of the first other load (port, pin or none), that load and the number of
# inverters passed.
proc follow_buffers {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    if {[llength $loads] + [llength $ports] != 1} {
      break
    }
    if {[llength $ports]} {
      return [list port [lindex $ports 0] $inversions]
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list pin [lindex $loads 0] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
  }
  return [list none NULL $inversions]
}

# Write the chain report
# Each flip-flop's output is inverted, so a chain inverts once a flip-flop, plus once for each
# inverter between its ports.
set reports $level_dir/reports
file mkdir $reports
set report_file $reports/scan_chains.rpt
set rows {}
dict for {chain order} $chain_flops {
  set length [llength $order]
  lappend rows [list $chain $length [[lindex $order 0] getName] [[lindex $order end] getName] \
    [dict get $chain_clock $chain] $length {*}[dict get $chain_wire $chain]]
}

# Add the chains that pass through the banks
# Their flip-flops and inversions come from the bank's own chain report.
set bank_report [file join [file dirname $level_dir] rob_bank reports scan_chains.rpt]
set bank_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rob_bank"} {
    lappend bank_instances $inst
  }
}
if {[llength $bank_instances]} {
  set bank_chains [dict create]
  set channel [open $bank_report]
  foreach line [split [read $channel] \n] {
    set fields {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)}
    if {[regexp $fields $line -> chain length first last clock inversions wire longest]} {
      dict set bank_chains $chain [list $length $first $last $clock $inversions [list $wire $longest]]
    }
  }
  close $channel
  set engine_chains [concat {*}[dict values $scan_plan]]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || $chain in $engine_chains} {
      continue
    }
    lassign [follow_buffers [$bterm getNet]] kind bank_in in_inversions
    if {$kind ne "pin" || ![regexp {^scan_in\[(\d+)\]$} [[$bank_in getMTerm] getName] -> bank_chain]} {
      error "flow: scan_in\[$chain\] reaches no bank scan input"
    }
    set bank [$bank_in getInst]
    lassign [follow_buffers [[$bank findITerm scan_out\[$bank_chain\]] getNet]] kind out out_inversions
    if {$kind ne "port" || [$out getName] ne "scan_out\[$chain\]"} {
      error "flow: [$bank getName] scan_out\[$bank_chain\] does not reach scan_out\[$chain\]"
    }
    lassign [dict get $bank_chains $bank_chain] length first last clock inversions wire
    lappend rows [list $chain $length [$bank getName]/$first [$bank getName]/$last $clock \
      [expr {$inversions + $in_inversions + $out_inversions}] {*}$wire]
  }
}

set channel [open $report_file w]
puts $channel "# Scan chains of $level"
puts $channel "# An odd number of inversions means that scan_out is the complement of scan_in."
puts $channel "# The wire is the sum of port-to-cell and cell-to-cell distances along the chain, and the"
puts $channel "# longest of them, in um (Manhattan, at placement). Chains through a bank give the bank's own."
puts $channel [format "# %-5s %6s  %-50s %-50s %-8s %10s %9s %8s" chain length first last clock inversions wire longest]
foreach row [lsort -integer -index 0 $rows] {
  puts $channel [format "  %-5d %6d  %-50s %-50s %-8s %10d %9.1f %8.1f" {*}$row]
}
close $channel
set lengths [lmap row $rows {lindex $row 1}]
puts "flow: [llength $rows] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, report in $report_file"

# Save the stage when the script runs on its own
if {$scan_standalone} {
  save_stage $::env(SCAN_OUTPUT)
  write_verilog $level_dir/$::env(SCAN_OUTPUT).v
  puts "flow: wrote $level_dir/$::env(SCAN_OUTPUT).v"
}
