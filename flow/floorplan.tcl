# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $level_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length in microns down to a pitch
proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Measure the netlist
# Flip-flops count at the area of the scan twin that replaces them in the next stage.
set db [ord::get_db]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "flow: %d cells, %.0f um2; %d macros, %.0f um2" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# Size the bank's die
# The width is the engine's bank pitch. The core height holds cells, taps and macros at the target
# utilization, rounded up to 2.16 um so that rows (0.27) and M4 tracks (0.048) line up.
if {$level eq "rob_bank"} {
  set core_width [snap [expr {$die_width - 2 * $core_margin}] $site_width]
  set tap_area [expr {0.108 * $row_height}]
  set taps_per_row [expr {$core_width / $tap_distance + 2}]
  set needed [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {$needed / $core_width / $row_height}]
  set needed [expr {$needed + $rows * $taps_per_row * $tap_area / $utilization}]
  set core_height [expr {ceil($needed / $core_width / 2.16) * 2.16}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}

# Size the engine's die
# Two bank rows and the spine between them set the height; the die is twice as wide as tall.
if {$level eq "rob_engine"} {
  set bank [[lindex $macros 0] getMaster]
  set bank_width [expr {[$bank getWidth] / double($dbu)}]
  set bank_height [expr {[$bank getHeight] / double($dbu)}]
  set core_height [expr {ceil((2 * $bank_height + $spine_height) / 2.16) * 2.16}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_width [expr {ceil($aspect_ratio * $die_height / 0.432) * 0.432}]
  set core_width [snap [expr {$die_width - 2 * $core_margin}] $site_width]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place the SRAM row of the bank
# The eight macros stand in one row along the south edge, away from the spine. Macros that share
# write data (one half of the beat) form a pair around a channel: the first is mirrored about
# the vertical axis so that its pins, on the west edge in R0, face the pins of the second.
if {$level eq "rob_bank"} {
  set halves [dict create]
  foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
    set inst [$block findInst $name]
    set net [[$inst findITerm {wd_in[0]}] getNet]
    dict lappend halves [$net getName] $inst
  }
  set row {}
  dict for {net members} $halves {
    lappend row {*}$members
  }
  set sram_width [expr {[[[lindex $row 0] getMaster] getWidth] / double($dbu)}]
  set pairs [expr {[llength $row] / 2}]
  set channel [snap [expr {($core_width - 2 * $pairs * ($sram_width + $site_width)) / $pairs}] $site_width]
  set x $core_left
  foreach {first second} $row {
    place_macro -macro_name [$first getName] -location [list $x $core_bottom] -orientation MY -exact
    set x [expr {ceil(($x + $sram_width + $channel) / $site_width) * $site_width}]
    place_macro -macro_name [$second getName] -location [list $x $core_bottom] -orientation R0 -exact

    # Abut the next pair back to back: snapped to the site grid, the two obstructions stood 20 nm apart and broke M4 spacing.
    set x [expr {$x + $sram_width}]
    puts [format "flow: pair %s | %s, channel %.2f um" [$first getName] [$second getName] $channel]
  }
}

# Place the bank pins on the spine edge
# The clock enters at the middle of the edge. The write beat takes the west third and the result
# the east third, each above the part of the band that it feeds; control and scan share the middle.
if {$level eq "rob_bank"} {
  place_pin -pin_name clk_core -layer $pin_layer \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
  set third [expr {$die_width / 3}]
  set_io_pin_constraint -pin_names [get_ports {wr_*}] -region [format "top:0-%.2f" $third]
  set_io_pin_constraint -pin_names [get_ports {pull result_ready rd_*}] \
    -region [format "top:%.2f-%.2f" [expr {2 * $third}] $die_width]
  set_io_pin_constraint -pin_names [get_ports -quiet {rst_n bank_id* cfg_* seen_seq* timer_tick hole_* drop next_incomplete scan_* test_mode}] \
    -region [format "top:%.2f-%.2f" $third [expr {2 * $third}]]
  place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:* -exclude bottom:*
}

# Place the banks in two rows along the spine
# The north row (u_bank0 to u_bank3, west to east) is mirrored about the horizontal axis and the
# south row is not, so every bank's pin edge faces the spine. The keep-out on the south edge
# splits the south row: u_bank4 to u_bank6 stand from the west edge, u_bank7 east of it.
if {$level eq "rob_engine"} {
  set keepout_centre [expr {$die_width * (1.0 - $keepout_from_east)}]
  set keepout [list [expr {$keepout_centre - $keepout_size / 2}] 0 \
    [expr {$keepout_centre + $keepout_size / 2}] $keepout_size]
  set bank_pitch [expr {$bank_width + $bank_channel}]
  set north_y [expr {$core_top - $bank_height}]
  foreach inst $macros {
    if {![regexp {u_bank([0-9]+)$} [$inst getName] -> index]} {
      error "flow: block [$inst getName] has no bank number"
    }
    if {$index < 4} {
      set x [expr {$core_left + $index * $bank_pitch}]
      set location [list $x $north_y]
      set orientation MX
    } elseif {$index < 7} {
      set x [expr {$core_left + ($index - 4) * $bank_pitch}]
      set location [list $x $core_bottom]
      set orientation R0
    } else {
      set x [expr {ceil(([lindex $keepout 2] + $bank_channel) / 0.432) * 0.432}]
      set location [list $x $core_bottom]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  }
  puts [format "flow: keep-out x %.2f to %.2f um, y 0 to %.2f um" \
    [lindex $keepout 0] [lindex $keepout 2] [lindex $keepout 3]]
}

# Close the keep-out to cells and to every layer but the one that may cross it
# Rows that cross it are cut into the parts either side, so that no tap or rail lands inside.
if {$level eq "rob_engine"} {
  create_blockage -region $keepout
  lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_left keepout_bottom keepout_right keepout_top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} {
      continue
    }
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_left - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $pitch
    }
    set east_x [expr {$x + int(ceil(double($keepout_right - $x) / $pitch)) * $pitch}]
    set east_sites [expr {$sites - ($east_x - $x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east_sites $pitch
    }
  }
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne $keepout_layer} {
      odb::dbObstruction_create $block $layer {*}[lmap value $keepout {expr {round($value * $dbu)}}]
    }
  }
}

# Take the rows out of the narrow channels
# A channel under 14 um between two banks, or between a bank and the keep-out, gets no tap cells,
# and the macros on both sides leave its cells no horizontal track, so the router overflows at
# its mouth. Only wires pass through it.
if {$level eq "rob_engine"} {
  set narrow [expr {round(14.0 * $dbu)}]
  set obstacles [list [list $keepout_left $keepout_bottom $keepout_right $keepout_top]]
  foreach inst $macros {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $obstacles {
    foreach second $obstacles {
      lassign $first west_left west_bottom west_right west_top
      lassign $second east_left east_bottom east_right east_top
      set channel_bottom [expr {max($west_bottom, $east_bottom)}]
      set channel_top [expr {min($west_top, $east_top)}]
      if {$east_left <= $west_right || $east_left - $west_right >= $narrow || $channel_top <= $channel_bottom} {
        continue
      }
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $channel_top || [$box yMax] <= $channel_bottom
            || [$box xMax] <= $west_right || [$box xMin] >= $east_left} {
          continue
        }
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set west_sites [expr {($west_right - $x) / $pitch}]
        if {$west_sites > 0} {
          odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $west_sites $pitch
        }
        set east_x [expr {$x + int(ceil(double($east_left - $x) / $pitch)) * $pitch}]
        set east_sites [expr {$sites - ($east_x - $x) / $pitch}]
        if {$east_sites > 0} {
          odb::dbRow_create $block ${name}_e $site $east_x $y $orient $direction $east_sites $pitch
        }
      }
      puts [format "flow: channel x %.2f to %.2f um, y %.2f to %.2f um left without rows" \
        [expr {$west_right / double($dbu)}] [expr {$east_left / double($dbu)}] \
        [expr {$channel_bottom / double($dbu)}] [expr {$channel_top / double($dbu)}]]
    }
  }
}

# Guide the engine's units to their places in the data flow
# Each unit's registers are held in a region: ingress at the west end of the spine beside its
# pins, the allocator and the sequence tracker at the centre, egress and retransmit at the east
# end, and the registers in the strip beside the AXI4-Lite pins. Logic follows its registers.
# The crossbar's data registers and the spine pipelines stay free, since a region round the
# crossbar walls in the thousands of wires that meet there.
if {$level eq "rob_engine"} {
  set spine_bottom [expr {$core_bottom + $bank_height}]
  set spine_top [expr {$core_top - $bank_height}]
  set strip_left [expr {$core_left + 4 * $bank_pitch}]
  foreach {name patterns width} $unit_regions {
    switch $name {
      west {set box [list $core_left $spine_bottom [expr {$core_left + $width}] $spine_top]}
      centre {set box [list [expr {($die_width - $width) / 2}] $spine_bottom [expr {($die_width + $width) / 2}] $spine_top]}
      east {set box [list [expr {$core_right - $width}] $spine_bottom $core_right $spine_top]}
      strip {set box [list $strip_left $spine_top $core_right $core_top]}
      default {
        lassign $width bank_name from to
        set bank_left [expr {[[[$block findInst $bank_name] getBBox] xMin] / double($dbu)}]
        set box [list [expr {$bank_left + $from * $bank_width}] $spine_bottom \
          [expr {$bank_left + $to * $bank_width}] $spine_top]
      }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach pattern $patterns {
      foreach inst [get_cells -quiet $pattern] {
        $group addInst [$block findInst [get_full_name $inst]]
        incr members
      }
    }
    puts [format "flow: region %s (%.0f to %.0f um in x) holds %d cells of %s" \
      $name [lindex $box 0] [lindex $box 2] $members $patterns]
  }
}

# Place the engine pins by interface
# Clocks, resets, scan and test sit at the middle of the north edge over the banks, so they take
# M7, the only layer that crosses a bank; the clock is at the centre and the rest alternate
# outwards. Ingress enters on the west edge and egress leaves on the east edge, both within the
# spine; AXI4-Lite takes the north edge of the strip east of the north row.
if {$level eq "rob_engine"} {
  set centre_pins [concat clk_core clk_axil rst_core_n rst_axil_n scan_en test_mode \
    [lsort -dictionary [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]]]
  set step 0.256
  set offset 0
  foreach name $centre_pins {
    place_pin -pin_name $name -layer M7 -force_to_die_boundary \
      -location [list [expr {$die_width / 2 + $offset}] $die_height]
    set offset [expr {$offset > 0 ? -$offset : -$offset + $step}]
  }
  set_io_pin_constraint -pin_names [get_ports {ing_*}] \
    -region [format "left:%.2f-%.2f" $spine_bottom $spine_top]
  set_io_pin_constraint -pin_names [get_ports {egr_* rtx_*}] \
    -region [format "right:%.2f-%.2f" $spine_bottom $spine_top]
  set_io_pin_constraint -pin_names [get_ports {s_axil_*}] \
    -region [format "top:%.2f-%.2f" $strip_left $core_right]
  place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude bottom:*
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source_hook floorplan
save_stage 2_floorplan
