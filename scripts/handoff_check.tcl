# Read-back of the hand-off views

set platform $::env(PLATFORM_DIR)
set handoff $::env(CHECK_DIR)
set results $::env(CHECK_RESULTS)
set step $::env(CHECK_STEP)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag [string toupper $corner]
file mkdir $results

set interfaces {
  ingress {ing_*}
  egress {egr_*}
  retransmit {rtx_*}
  AXI4-Lite {s_axil_*}
  scan {scan_in* scan_out*}
}

proc say {line} {
  puts "handoff-check: $line"
}

proc fail {line} {
  puts "handoff-check: FAIL $line"
  exit 1
}

# Run a read, and fail the check on its first error
proc must {what body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$what: $message"
  }
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty view $file"
  }
  return $file
}

# Read the cells of one corner, and the SRAM for the bank
proc read_cells {corner} {
  global platform
  set tag [string toupper $corner]
  foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      must "read $group $vt $tag" {read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]}
    }
    must "read SEQ $vt $tag" {read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib}
  }
}

proc read_technology {} {
  global platform
  must "read technology" {read_lef $platform/lef/asap7_tech_1x_201209.lef}
  foreach vt {L R SL} {
    must "read cells $vt" {read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}
  }
}

# Count the nets with and without wires
# A net without a driver or without a load carries no timing and is counted apart.
proc count_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {Found ([0-9]+) (partially )?unannotated} $line -> count partial]} {
      set kind [expr {$partial eq "" ? "no wires" : "partly"}]
      continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
      }
    }
    lappend unannotated "$name ($kind)"
  }
  set total 0
  set idle 0
  foreach net [get_nets -hierarchical *] {
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] + [llength $ports] < 2} {
      incr idle
      continue
    }
    incr total
  }
  list $total $idle $unannotated
}

# Worst slack of each interface, setup and hold
proc interface_slack {} {
  global interfaces
  set rows {}
  foreach {name patterns} $interfaces {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    foreach {check side} {setup max hold min} {
      # Read each search's slack before the next search frees its paths
      set worst ""
      foreach {option ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} {
          continue
        }
        foreach path [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
      }
      lappend rows [list $name $check $worst]
    }
  }
  return $rows
}

proc write_rows {file rows} {
  set channel [open $file w]
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
}

proc read_rows {file} {
  set channel [open [need $file]]
  set rows {}
  foreach line [split [string trim [read $channel]] \n] {
    lappend rows [split $line ,]
  }
  close $channel
  return $rows
}

# Views: abstract and every timing model
if {$step eq "views"} {
  read_technology
  must "read the bank's abstract" {read_lef [need $handoff/rob_bank.lef]}
  must "read the engine's abstract" {read_lef [need $handoff/rob_engine.lef]}
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster rob_engine]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "no macro rob_engine in $handoff/rob_engine.lef"
  }
  say [format "abstract: rob_engine %.2f x %.2f um, %d pins" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]

  # Supply pins on M8 and M9
  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
      fail "abstract has no $net pin"
    }
    if {[$mterm getSigType] ne $use} {
      fail "abstract pin $net is [$mterm getSigType], not $use"
    }
    set shapes [dict create M8 0 M9 0]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
    foreach layer {M8 M9} {
      if {![dict get $shapes $layer]} {
        fail "abstract pin $net has no shape on $layer"
      }
    }
    say "abstract: $net ($use) has [dict get $shapes M8] shapes on M8 and [dict get $shapes M9] on M9"
  }

  # Blockages up to M7 only
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      if {[$layer getRoutingLevel] > $top_level} {
        fail "abstract blocks [$layer getName], above M7"
      }
      dict set blocked [$layer getName] 1
    }
  }
  say "abstract: blockages on [join [dict keys $blocked] {, }]"

  # Every timing model, each in a library of its own
  foreach name {rob_engine rob_bank} {
    foreach view {ss ff tt} {
      set file [need $handoff/${name}_$view.lib]
      must "read $file" {read_liberty $file}
      set cell [get_lib_cells -quiet ${name}_$view/$name]
      if {$cell eq ""} {
        fail "$file has no cell $name"
      }
      say "timing model: $file, [llength [get_lib_pins ${name}_$view/$name/*]] pins"
    }
  }
  exit 0
}

# Level: the netlist, its wires and one mode's constraints
if {$step eq "level"} {
  read_technology
  read_cells $corner
  if {$level eq "rob_engine"} {
    must "read the bank's abstract" {read_lef [need $handoff/rob_bank.lef]}
    must "read the bank's $tag model" {read_liberty [need $handoff/rob_bank_$corner.lib]}
  } else {
    must "read the SRAM" {read_lef $platform/lef/fakeram_256x128.lef}
    must "read the SRAM's view" {read_liberty $platform/lib/NLDM/fakeram_256x128.lib}
  }
  must "read $level.v" {read_verilog [need $handoff/$level.v]}
  must "link $level" {link_design $level}
  say "$level linked at $tag, [llength [get_cells *]] instances"

  # Wires of the level, all nets annotated
  set spef [need $handoff/$level.spef]
  must "read $spef" {read_spef $spef}
  lassign [count_annotation] total idle unannotated
  set annotated [expr {$total - [llength $unannotated]}]
  say "$level: $annotated nets annotated, [llength $unannotated] not, $idle without driver or load"
  write_rows $results/${level}_${corner}_annotation.csv [list [list $level $corner $annotated [llength $unannotated] $idle]]
  if {[llength $unannotated]} {
    foreach name [lrange $unannotated 0 9] {
      say "  not annotated: $name"
    }
    fail "$level: [llength $unannotated] nets without wires in $spef"
  }

  # Constraints as written, with nothing sourced
  set sdc [need $handoff/${level}_$mode.sdc]
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[string first /opt/signoff $text] >= 0} {
    fail "$sdc names /opt/signoff"
  }
  must "read $sdc" {read_sdc $sdc}
  set_propagated_clock [all_clocks]
  say [format "%s %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $level $mode $tag [worst_slack -max] [worst_slack -min]]

  if {$level ne "rob_engine" || $mode ne "func"} {
    exit 0
  }

  # The engine's own slack at its ports
  set own [interface_slack]
  write_rows $results/own_$corner.csv $own
  foreach row $own {
    lassign $row name check slack
    say [format "own %s %-10s %-5s %s ps" $tag $name $check [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
  }

  # Constraints for the model, counted from the clock ports
  # The reference pin lies inside the engine, so each delay is shifted by that pin's clock arrival,
  # the late one for maximum delays and the early one for minimum delays, as the timer takes it.
  # Derates are left out because the model's arcs already carry them.
  set lines {}
  set references {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_timing_derate|current_design)\M} $line]} {
      continue
    }
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*?)-reference_pin \[get_pins \{([^\}]*)\}\] ?(.*)$} $line \
        -> command delay middle pin rest]} {
      if {![dict exists $references $pin]} {
        set object [get_pins $pin]
        dict set references $pin [list [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
        say [format "reference %s at %s: late %.1f ps, early %.1f ps" $pin $tag {*}[dict get $references $pin]]
      }
      lassign [dict get $references $pin] late early
      set arrival [expr {[string match "* -max *" " $middle $rest "] ? $late : $early}]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set line [format "%s %.4f %s%s" $command [expr {$delay + $sign * $arrival}] $middle $rest]
    }
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
      fail "a constraint for the model names an inner object: $line"
    }
    lappend lines $line
  }
  set channel [open $results/model_$corner.sdc w]
  puts $channel [join $lines \n]
  close $channel
  say "wrote $results/model_$corner.sdc for the model at $tag"
  exit 0
}

# Model: the engine's timing model as the one cell of a top
if {$step eq "model"} {
  read_technology
  must "read the engine's abstract" {read_lef [need $handoff/rob_engine.lef]}
  read_cells $corner
  must "read the engine's $tag model" {read_liberty [need $handoff/rob_engine_$corner.lib]}

  # Write a top with the engine's ports and one instance of the model
  set channel [open [need $handoff/rob_engine.v]]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0 && ![regexp {\);\s*$} $line]} {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\M} $line] || [regexp {^\s*[A-Za-z_]\S*\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $channel
  set top $results/rob_engine_model_top.v
  set channel [open $top w]
  puts $channel "module rob_engine_model_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  rob_engine u_engine ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  must "read $top" {read_verilog $top}
  must "link the model's top" {link_design rob_engine_model_top}
  say "model top linked at $tag, [llength $names] ports"

  must "read the model's constraints" {read_sdc [need $results/model_$corner.sdc]}
  set model [interface_slack]
  write_rows $results/model_$corner.csv $model

  # Compare with the engine's own slack
  set table {}
  set missing 0
  foreach own_row [read_rows $results/own_$corner.csv] model_row $model {
    lassign $own_row name check own_slack
    set model_slack [lindex $model_row 2]
    foreach variable {own_slack model_slack} {
      if {[set $variable] ne ""} {
        set $variable [format %.1f [set $variable]]
      }
    }
    if {$own_slack eq "" && $model_slack eq ""} {
      set difference ""
    } elseif {$own_slack eq "" || $model_slack eq ""} {
      set difference "only one"
      incr missing
    } else {
      set difference [format %.1f [expr {$model_slack - $own_slack}]]
    }
    lappend table [list $corner $name $check $own_slack $model_slack $difference]
    say [format "%s %-10s %-5s own %8s  model %8s  model - own %8s" $tag $name $check \
      [expr {$own_slack eq "" ? "-" : $own_slack}] [expr {$model_slack eq "" ? "-" : $model_slack}] \
      [expr {$difference eq "" ? "-" : $difference}]]
  }
  write_rows $results/compare_$corner.csv $table
  if {$missing} {
    fail "$missing interface checks have paths in only one of the two ways"
  }
  exit 0
}

fail "unknown step $step"
