# Supply straps in the engine's abstract

set platform $::env(PLATFORM_DIR)
set def_file $::env(ABSTRACT_DEF)
set lef_in $::env(ABSTRACT_LEF)
set lef_out $::env(ABSTRACT_OUT)
set top_signal_layer $::env(ABSTRACT_TOP_SIGNAL_LAYER)
set strap_layers $::env(ABSTRACT_STRAP_LAYERS)

# Read the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ABSTRACT_MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "abstract_supply: read $def_file"

# Collect the straps of each supply net on the strap layers
# Rectangles are rounded inwards to the abstract's 1 nm grid, so that no pin shape reaches past the metal.
set straps [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $strap_layers} {
        continue
      }
      set rect [list \
        [expr {int(ceil([$box xMin] * 1000.0 / $dbu)) / 1000.0}] \
        [expr {int(ceil([$box yMin] * 1000.0 / $dbu)) / 1000.0}] \
        [expr {int(floor([$box xMax] * 1000.0 / $dbu)) / 1000.0}] \
        [expr {int(floor([$box yMax] * 1000.0 / $dbu)) / 1000.0}]]
      dict set straps [$net getName] $layer $rect 1
    }
  }
  dict set uses [$net getName] $type
}
foreach net [dict keys $straps] {
  foreach layer $strap_layers {
    set count [expr {[dict exists $straps $net $layer] ? [dict size [dict get $straps $net $layer]] : 0}]
    puts "abstract_supply: $net has $count straps on $layer"
    if {!$count} {
      puts "abstract_supply: FAIL no $net strap on $layer"
      exit 1
    }
  }
}

# Find the layers above the top signal layer
set top_number [[$tech findLayer $top_signal_layer] getNumber]
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] > $top_number} {
    lappend high_layers [$layer getName]
  }
}

# Copy the abstract, with the straps as the supply pins' shapes and no blockage above the signal layers
set channel [open $lef_in]
set lines [split [read $channel] \n]
close $channel
set output {}
set pin ""
set in_obs 0
set skip_layer 0
set dropped {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$pin eq "" && $keyword eq "PIN" && [dict exists $straps [lindex $words 1]]} {
    set pin [lindex $words 1]
    lappend output $line
    continue
  }
  if {$pin ne ""} {
    if {$keyword eq "END" && [lindex $words 1] eq $pin} {
      lappend output "    PORT"
      foreach layer $strap_layers {
        lappend output "      LAYER $layer ;"
        foreach rect [lsort -real -index 0 [lsort -real -index 1 [dict keys [dict get $straps $pin $layer]]]] {
          lappend output [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
      }
      lappend output "    END"
      lappend output $line
      set pin ""
    } elseif {$keyword in {DIRECTION USE SHAPE}} {
      lappend output $line
    }
    continue
  }
  if {$keyword eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $keyword eq "END"} {
    set in_obs 0
    set skip_layer 0
  } elseif {$in_obs && $keyword eq "LAYER"} {
    set skip_layer [expr {[lindex $words 1] in $high_layers}]
    if {$skip_layer} {
      lappend dropped [lindex $words 1]
    }
  }
  if {$in_obs && $skip_layer} {
    continue
  }
  lappend output $line
}
if {$pin ne ""} {
  puts "abstract_supply: FAIL pin $pin has no END in $lef_in"
  exit 1
}
set channel [open $lef_out w]
puts -nonewline $channel [join $output \n]
close $channel
puts "abstract_supply: dropped the blockage on [join $dropped {, }]"
puts "abstract_supply: wrote $lef_out"
