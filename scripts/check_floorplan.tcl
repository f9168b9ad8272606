# Floorplan and scan targets of one level

# Targets of the design plan
set bank_master rob_bank
set sram_master fakeram_256x128
set sram_count 8
set bank_pin_layer M5
set bank_supply_layer M6
set bank_top_layer M6
set bank_clock_window 0.10
set bank_utilization 63.0
set bank_utilization_margin 2.0
set engine_top_layer M7
set engine_ingress_layers {M4 M6}
set engine_centre_window 0.15
set channel_limit 10.0
set keepout_size 45.0
set keepout_from_east [expr {1.0 / 3.0}]
set keepout_tolerance 1.0
set keepout_open_layer M7
set aspect_range {1.8 2.2}
set slvt_limit 28.0

set failures 0
set passes 0
set skips 0

# Print one result line
proc result {status name figure} {
  global failures passes skips
  puts "$status $name: $figure"
  switch $status {
    PASS {incr passes}
    FAIL {incr failures}
    SKIP {incr skips}
  }
}

# Run one check; an error inside it is a failure
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result FAIL $name "could not be measured: $message"
  }
}

# Stop after a failure that leaves nothing to check
proc give_up {name figure} {
  result FAIL $name $figure
  puts "check_floorplan: $::passes passed, $::failures failed"
  exit 1
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Sides of the die that every box of a pin touches
proc pin_sides {bterm} {
  global die
  set sides {north south west east}
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set touched {}
      if {[$box yMax] == [$die yMax]} {lappend touched north}
      if {[$box yMin] == [$die yMin]} {lappend touched south}
      if {[$box xMin] == [$die xMin]} {lappend touched west}
      if {[$box xMax] == [$die xMax]} {lappend touched east}
      set sides [lmap side $sides {if {$side ni $touched} continue; set side}]
    }
  }
  if {$boxes == 0} {
    return unplaced
  }
  return $sides
}

# Layers and centre of a pin's boxes
proc pin_shape {bterm} {
  set layers {}
  set x {}
  set y {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
      lappend x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {![llength $x]} {
    return [list {} 0 0]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$x] / [llength $x]}]
  set centre_y [expr {[tcl::mathop::+ {*}$y] / [llength $y]}]
  return [list $layers [microns $centre_x] [microns $centre_y]]
}

proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name is not in the technology"
  }
  return [$layer getRoutingLevel]
}

# Open the inputs
if {![info exists ::env(CHECK_DEF)]} {
  give_up inputs "CHECK_DEF is not set"
}
set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} {
  give_up inputs "$def_file not found"
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  give_up inputs "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/$sram_master.lef
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lefs {*}$::env(CHECK_LEFS)
}
foreach lef $lefs {
  if {![file readable $lef]} {
    give_up inputs "$lef not found"
  }
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

puts "check_floorplan: reading $def_file"
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  give_up inputs "DEF could not be read: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set level [$block getName]
if {$level ni {rob_bank rob_engine}} {
  give_up inputs "design $level is neither rob_bank nor rob_engine"
}
set stage [file rootname [file tail $def_file]]
puts "check_floorplan: $level, $stage, die [format {%.2f x %.2f} $die_width $die_height] um"

# Read the flow's settings of the level
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set settings [interp create]
foreach file [list $flow_dir/common.tcl $flow_dir/$level.tcl] {
  if {![file readable $file]} {
    give_up inputs "$file not found"
  }
}
$settings eval [list set platform $platform]
$settings eval [list set level_dir [file dirname [file normalize $def_file]]]
if {[catch {
  $settings eval [list source $flow_dir/common.tcl]
  $settings eval [list source $flow_dir/$level.tcl]
} message]} {
  give_up inputs "flow settings could not be read: $message"
}

# Sort the instances
# Fill cells are physical only; taps count for utilization but not as cells.
set macros {}
set cells {}
set taps {}
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_SPACER" || [string match {FILLER*} [$master getName]] \
              || [string match {DECAP*} [$master getName]]} {
    lappend fills $inst
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match {TAPCELL*} [$master getName]]} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# Count threshold voltages and flip-flops
proc check_cells {} {
  global cells stage slvt_limit
  set slvt 0
  set flops 0
  set plain {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match {*_SL} $name]} {
      incr slvt
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} {
      incr flops
      if {![regexp {^SDF[HL]x} $name]} {
        dict incr plain [regsub {_ASAP7.*} $name {}]
      }
    }
  }

  check "SLVT share" {
    if {![llength $cells]} {
      error "no standard cells"
    }
    set share [expr {100.0 * $slvt / [llength $cells]}]
    set figure [format "%.1f%% of %d cells (limit %.0f%%)" $share [llength $cells] $slvt_limit]
    result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] "SLVT share" $figure
  }

  check "scan flip-flops" {
    set count [tcl::mathop::+ 0 {*}[dict values $plain]]
    set figure [format "%d of %d flip-flops and latches are scan flip-flops" [expr {$flops - $count}] $flops]
    if {$count} {
      append figure ", not: $plain"
    }
    if {[regexp {^[12]_} $stage]} {
      result SKIP "scan flip-flops" "$figure; $stage precedes the scan swap"
    } elseif {$flops == 0} {
      result FAIL "scan flip-flops" "no flip-flops found"
    } else {
      result [expr {$count == 0 ? "PASS" : "FAIL"}] "scan flip-flops" $figure
    }
  }
}

# Compare the flow's routing layers with the level's top layer
proc check_layer_settings {top} {
  global settings
  check "routing layers, settings" {
    set layers [$settings eval {set routing_layers}]
    if {![regexp {^(\w+)-(\w+)$} $layers -> bottom highest]} {
      error "routing_layers is '$layers'"
    }
    set flow_top [$settings eval {set top_layer}]
    set ok [expr {$highest eq $top && $flow_top eq $top}]
    result [expr {$ok ? "PASS" : "FAIL"}] "routing layers, settings" \
      "routing_layers $layers, top_layer $flow_top (top $top)"
  }
}

# Find signal shapes above the top layer, in pins and in routed nets
proc check_layer_design {top} {
  global block def_file
  check "routing layers, design" {
    set top_level [routing_level $top]
    set above {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach layer [lindex [pin_shape $bterm] 0] {
        if {[routing_level $layer] > $top_level} {
          dict incr above "pin $layer"
        }
      }
    }

    # Read the routed nets from the DEF, since the database offers no layer list of a net's wire
    set channel [open $def_file]
    set in_nets 0
    while {[gets $channel line] >= 0} {
      if {!$in_nets} {
        if {[regexp {^NETS \d+} $line]} {
          set in_nets 1
        }
        continue
      }
      if {[string match {END NETS*} $line]} {
        break
      }
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\w+)} $line] {
        if {[routing_level $layer] > $top_level} {
          dict incr above "wire $layer"
        }
      }
    }
    close $channel
    set figure [expr {[dict size $above] ? "above $top: $above" : "no signal pin or wire above $top"}]
    result [expr {[dict size $above] ? "FAIL" : "PASS"}] "routing layers, design" $figure
  }
}

# Check the bank partition
if {$level eq "rob_bank"} {
  set srams [lsearch -all -inline -exact -index 1 [lmap inst $macros {list $inst [[$inst getMaster] getName]}] $sram_master]
  set srams [lmap item $srams {lindex $item 0}]
  set core [$block getCoreArea]

  check "SRAM count" {
    set figure [format "%d %s of %d macros (target %d)" [llength $srams] $sram_master [llength $macros] $sram_count]
    result [expr {[llength $srams] == $sram_count && [llength $macros] == $sram_count ? "PASS" : "FAIL"}] "SRAM count" $figure
  }

  # Sort the SRAMs from west to east
  set row [lsort -integer -index 0 [lmap inst $srams {list [[$inst getBBox] xMin] $inst}]]
  set row [lmap item $row {lindex $item 1}]

  check "SRAM row" {
    if {![llength $row]} {
      error "no SRAM"
    }
    set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
    set overlaps 0
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      if {[[$east getBBox] xMin] < [[$west getBBox] xMax]} {
        incr overlaps
      }
    }
    set gap [microns [expr {[tcl::mathfunc::max {*}$bottoms] - [$core yMin]}]]
    set ok [expr {[llength $bottoms] == 1 && $gap <= 1.0 && $overlaps == 0}]
    set figure [format "%d bottom edge(s) at y %s um, %.2f um above the core's south edge, %d overlaps" \
      [llength $bottoms] [join [lmap value $bottoms {format %.2f [microns $value]}] ,] $gap $overlaps]
    result [expr {$ok ? "PASS" : "FAIL"}] "SRAM row" $figure
  }

  # Pin edge of each SRAM as placed, from its signal pins
  proc sram_pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    if {!$count} {
      error "[$inst getName] has no signal pins"
    }
    expr {$sum / $count < $centre ? "west" : "east"}
  }

  check "SRAM pairs" {
    set faults {}
    set channels {}
    foreach {first second} $row {
      if {$second eq ""} {
        lappend faults "[$first getName] has no partner"
        continue
      }
      set orientations [lsort [list [$first getOrient] [$second getOrient]]]
      if {$orientations ni {{MY R0} {MX R180}}} {
        lappend faults "[$first getName] and [$second getName] are $orientations"
      }
      if {[sram_pin_side $first] ne "east" || [sram_pin_side $second] ne "west"} {
        lappend faults "pins of [$first getName] and [$second getName] face [sram_pin_side $first] and [sram_pin_side $second]"
      }
      lappend channels [format %.2f [microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]]
    }
    set figure "[expr {[llength $row] / 2}] pairs, pin channels [join $channels {, }] um"
    if {[llength $faults]} {
      set figure [join $faults {; }]
    }
    result [expr {[llength $faults] || ![llength $row] ? "FAIL" : "PASS"}] "SRAM pairs" $figure
  }

  check "pins on spine edge" {
    set signals 0
    set faults {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signals
      set layers [lindex [pin_shape $bterm] 0]
      if {"north" ni [pin_sides $bterm] || $layers ne $bank_pin_layer} {
        lappend faults "[$bterm getName] ([pin_sides $bterm] [join $layers /])"
      }
    }
    set figure [format "%d of %d signal pins on the north edge on %s" \
      [expr {$signals - [llength $faults]}] $signals $bank_pin_layer]
    if {[llength $faults]} {
      append figure ", not: [join [lrange $faults 0 4] {, }]"
    }
    result [expr {[llength $faults] || !$signals ? "FAIL" : "PASS"}] "pins on spine edge" $figure
  }

  check "clock pin" {
    set clock [$block findBTerm clk_core]
    if {$clock eq "NULL"} {
      error "no clk_core pin"
    }
    set x [lindex [pin_shape $clock] 1]
    set offset [expr {abs($x - $die_width / 2)}]
    set ok [expr {"north" in [pin_sides $clock] && $offset <= $bank_clock_window * $die_width}]
    set figure [format "clk_core at x %.2f um on the %s edge, %.1f%% of the width from its middle (limit %.0f%%)" \
      $x [pin_sides $clock] [expr {100.0 * $offset / $die_width}] [expr {100 * $bank_clock_window}]]
    result [expr {$ok ? "PASS" : "FAIL"}] "clock pin" $figure
  }

  check "utilization" {
    set area 0
    foreach inst [concat $cells $taps $macros] {
      set box [$inst getBBox]
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} {
      error "no rows"
    }
    set utilization [expr {100.0 * $area / $core_area}]
    set figure [format "%.1f%% of a %.2f x %.2f um core (target %.0f +- %.0f)" $utilization \
      [microns [$core dx]] [microns [$core dy]] $bank_utilization $bank_utilization_margin]
    set ok [expr {abs($utilization - $bank_utilization) <= $bank_utilization_margin}]
    result [expr {$ok ? "PASS" : "FAIL"}] "utilization" $figure
  }

  check_cells
  check_layer_settings $bank_top_layer
  check_layer_design $bank_top_layer

  check "supply pins" {
    set faults {}
    foreach net {VDD VSS} {
      set bterm [$block findBTerm $net]
      if {$bterm eq "NULL"} {
        lappend faults "no $net pin"
        continue
      }
      set layers [lindex [pin_shape $bterm] 0]
      if {$layers ne $bank_supply_layer} {
        lappend faults "$net on [join $layers /]"
      }
    }
    set flow_layer [$settings eval {set grid_pin_layer}]
    if {$flow_layer ne $bank_supply_layer} {
      lappend faults "grid_pin_layer $flow_layer"
    }
    set figure [expr {[llength $faults] ? [join $faults {, }] : "VDD and VSS on $bank_supply_layer, grid_pin_layer $flow_layer"}]
    result [expr {[llength $faults] ? "FAIL" : "PASS"}] "supply pins" $figure
  }
}

# Check the engine
if {$level eq "rob_engine"} {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp {^u_bank([0-7])$} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }

  check "bank count" {
    set figure [format "%d instances u_bank0 to u_bank7 of %s, %d macros" [dict size $banks] $bank_master [llength $macros]]
    result [expr {[dict size $banks] == 8 && [llength $macros] == 8 ? "PASS" : "FAIL"}] "bank count" $figure
  }

  # Group the banks into rows by their bottom edge
  set rows [dict create]
  dict for {index inst} $banks {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set row_keys [lsort -integer -decreasing [dict keys $rows]]
  set north_row {}
  set south_row {}
  if {[llength $row_keys] == 2} {
    set north_row [lsort -integer -index 0 [lmap inst [dict get $rows [lindex $row_keys 0]] {list [[$inst getBBox] xMin] $inst}]]
    set north_row [lmap item $north_row {lindex $item 1}]
    set south_row [lsort -integer -index 0 [lmap inst [dict get $rows [lindex $row_keys 1]] {list [[$inst getBBox] xMin] $inst}]]
    set south_row [lmap item $south_row {lindex $item 1}]
  }

  check "bank rows" {
    set north_names [lmap inst $north_row {$inst getName}]
    set south_names [lmap inst $south_row {$inst getName}]
    set ok [expr {$north_names eq {u_bank0 u_bank1 u_bank2 u_bank3} && $south_names eq {u_bank4 u_bank5 u_bank6 u_bank7}}]
    if {[llength $row_keys] == 2} {
      set figure [format "north row at y %.2f um: %s; south row at y %.2f um: %s" \
        [microns [lindex $row_keys 0]] [join $north_names ,] [microns [lindex $row_keys 1]] [join $south_names ,]]
    } else {
      set figure "[llength $row_keys] rows of banks"
    }
    result [expr {$ok ? "PASS" : "FAIL"}] "bank rows" $figure
  }

  check "bank orientation" {
    set faults {}
    dict for {index inst} $banks {
      set wanted [expr {$index < 4 ? "MX" : "R0"}]
      if {[$inst getOrient] ne $wanted} {
        lappend faults "[$inst getName] [$inst getOrient], not $wanted"
      }
    }
    set figure [expr {[llength $faults] ? [join $faults {, }] : "u_bank0 to u_bank3 MX, u_bank4 to u_bank7 R0"}]
    result [expr {[llength $faults] || ![dict size $banks] ? "FAIL" : "PASS"}] "bank orientation" $figure
  }

  # Find the keep-out: the placement blockage on the south edge
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [expr {[$box yMin] - [$die yMin]}]] <= $keepout_tolerance} {
      set keepout $box
    }
  }

  check "keep-out" {
    if {$keepout eq ""} {
      error "no placement blockage on the south edge"
    }
    set width [microns [$keepout getDX]]
    set height [microns [$keepout getDY]]
    set from_east [microns [expr {[$die xMax] - ([$keepout xMin] + [$keepout xMax]) / 2.0}]]
    set wanted [expr {$keepout_from_east * $die_width}]
    set ok [expr {abs($width - $keepout_size) <= $keepout_tolerance && abs($height - $keepout_size) <= $keepout_tolerance \
                  && abs($from_east - $wanted) <= $keepout_tolerance}]
    set figure [format "%.2f x %.2f um at x %.2f to %.2f, centre %.2f um from the east corner (W/3 %.2f)" \
      $width $height [microns [$keepout xMin]] [microns [$keepout xMax]] $from_east $wanted]
    result [expr {$ok ? "PASS" : "FAIL"}] "keep-out" $figure
  }

  # Overlap of a box with the keep-out's inside
  proc in_keepout {box} {
    global keepout
    expr {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] \
          && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]}
  }

  check "keep-out cells" {
    if {$keepout eq ""} {
      error "no keep-out"
    }
    set inside {}
    foreach inst [$block getInsts] {
      if {[in_keepout [$inst getBBox]]} {
        lappend inside [$inst getName]
      }
    }
    set figure "[llength $inside] instances inside"
    if {[llength $inside]} {
      append figure ": [join [lrange $inside 0 4] {, }]"
    }
    result [expr {[llength $inside] ? "FAIL" : "PASS"}] "keep-out cells" $figure
  }

  check "keep-out obstructions" {
    if {$keepout eq ""} {
      error "no keep-out"
    }
    set covered {}
    set touched {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || ![in_keepout $box]} {
        continue
      }
      lappend touched [$layer getName]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] \
            && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend covered [$layer getName]
      }
    }
    set open {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ne $keepout_open_layer && [$layer getName] ni $covered} {
        lappend open [$layer getName]
      }
    }
    set ok [expr {![llength $open] && $keepout_open_layer ni $touched}]
    set figure "covered on [join [lsort -unique $covered] {, }]"
    if {[llength $open]} {
      append figure "; open on [join $open {, }]"
    }
    if {$keepout_open_layer in $touched} {
      append figure "; $keepout_open_layer obstructed"
    }
    result [expr {$ok ? "PASS" : "FAIL"}] "keep-out obstructions" $figure
  }

  check "keep-out metal" {
    if {$keepout eq ""} {
      error "no keep-out"
    }
    set crossing {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [in_keepout $box]} {
            dict incr crossing "[$net getName] [[$box getTechLayer] getName]"
          }
        }
      }
    }
    set figure [expr {[dict size $crossing] ? "supply shapes inside: $crossing" : "no supply shape inside"}]
    result [expr {[dict size $crossing] ? "FAIL" : "PASS"}] "keep-out metal" $figure
  }

  check "bank channels" {
    if {![llength $north_row] || ![llength $south_row]} {
      error "no two rows of banks"
    }
    set widest 0.0
    set faults {}
    set keepout_gap ""
    foreach row [list $north_row $south_row] {
      foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set left [[$west getBBox] xMax]
        set right [[$east getBBox] xMin]
        set gap [microns [expr {$right - $left}]]
        set holds_keepout [expr {$keepout ne "" && [$keepout xMin] >= $left && [$keepout xMax] <= $right \
                                 && [$keepout yMax] > [[$west getBBox] yMin] && [$keepout yMin] < [[$west getBBox] yMax]}]
        if {$holds_keepout && $keepout_gap eq ""} {
          set keepout_gap [format "%.2f um between %s and %s" $gap [$west getName] [$east getName]]
          continue
        }
        if {$gap < 0 || $gap > $channel_limit} {
          lappend faults [format "%.2f um between %s and %s" $gap [$west getName] [$east getName]]
        }
        set widest [expr {max($widest, $gap)}]
      }
    }
    set figure [format "widest %.2f um (limit %.0f), keep-out gap %s" $widest $channel_limit \
      [expr {$keepout_gap eq "" ? "none" : $keepout_gap}]]
    if {[llength $faults]} {
      set figure "[join $faults {, }]; keep-out gap [expr {$keepout_gap eq "" ? "none" : $keepout_gap}]"
    }
    result [expr {[llength $faults] ? "FAIL" : "PASS"}] "bank channels" $figure
  }

  check "die aspect" {
    set ratio [expr {$die_width / $die_height}]
    set ok [expr {$ratio >= [lindex $aspect_range 0] && $ratio <= [lindex $aspect_range 1]}]
    result [expr {$ok ? "PASS" : "FAIL"}] "die aspect" \
      [format "%.2f x %.2f um, ratio %.2f (range %.1f to %.1f)" $die_width $die_height $ratio {*}$aspect_range]
  }

  # Sort the signal pins by interface
  set groups [dict create ingress {} egress {} axi {} test {} other {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    switch -regexp -- $name {
      {^ing_} {dict lappend groups ingress $bterm}
      {^(egr|rtx)_} {dict lappend groups egress $bterm}
      {^s_axil_} {dict lappend groups axi $bterm}
      {^(clk_|rst_|scan_|test_mode$)} {dict lappend groups test $bterm}
      default {dict lappend groups other $bterm}
    }
  }
  set spine_bottom 0
  set spine_top 0
  set strip_left [$die xMax]
  if {[llength $north_row] && [llength $south_row]} {
    set spine_bottom [microns [tcl::mathfunc::max {*}[lmap inst $south_row {[$inst getBBox] yMax}]]]
    set spine_top [microns [tcl::mathfunc::min {*}[lmap inst $north_row {[$inst getBBox] yMin}]]]
    set strip_left [tcl::mathfunc::max {*}[lmap inst $north_row {[$inst getBBox] xMax}]]
  }
  set strip_left [microns $strip_left]

  # Check one interface's pins against a rule on side and position
  proc check_pins {name group rule description} {
    global groups
    check $name {
      set pins [dict get $groups $group]
      set faults {}
      foreach bterm $pins {
        lassign [pin_shape $bterm] layers x y
        set sides [pin_sides $bterm]
        if {![eval $rule]} {
          lappend faults [format "%s (%s, x %.2f, y %.2f)" [$bterm getName] $sides $x $y]
        }
      }
      set figure [format "%d of %d %s" [expr {[llength $pins] - [llength $faults]}] [llength $pins] $description]
      if {[llength $faults]} {
        append figure ", not: [join [lrange $faults 0 3] {, }]"
      }
      result [expr {[llength $faults] || ![llength $pins] ? "FAIL" : "PASS"}] $name $figure
    }
  }

  check_pins "ingress pins" ingress \
    {expr {"west" in $sides && $y >= $::spine_bottom && $y <= $::spine_top}} \
    [format "on the west edge within the spine (y %.2f to %.2f)" $spine_bottom $spine_top]
  check_pins "ingress pin layers" ingress \
    {expr {[llength $layers] && [llength [lmap layer $layers {if {$layer in $::engine_ingress_layers} continue; set layer}]] == 0}} \
    "on [join $engine_ingress_layers { or }]"
  check_pins "egress and retransmit pins" egress \
    {expr {"east" in $sides}} \
    "on the east edge"
  check_pins "AXI4-Lite pins" axi \
    {expr {"north" in $sides && $x >= $::strip_left}} \
    [format "on the north edge east of the north row (x %.2f)" $strip_left]
  check_pins "clock, reset and test pins" test \
    {expr {"north" in $sides && abs($x - $::die_width / 2) <= $::engine_centre_window * $::die_width}} \
    [format "on the north edge within %.0f%% of the width of the centre line" [expr {100 * $engine_centre_window}]]

  check "other pins" {
    set others [lmap bterm [dict get $groups other] {$bterm getName}]
    set figure [expr {[llength $others] ? "no rule for [join [lrange $others 0 4] {, }]" : "every signal pin has a rule"}]
    result [expr {[llength $others] ? "FAIL" : "PASS"}] "other pins" $figure
  }

  check_layer_settings $engine_top_layer
  check_layer_design $engine_top_layer
  check_cells
}

puts "check_floorplan: $level $stage, $passes passed, $failures failed, $skips skipped"
exit [expr {$failures ? 1 : 0}]
