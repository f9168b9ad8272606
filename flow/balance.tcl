# Balancing of ends whose setup and hold windows are both narrow
#
# Timing repair works on one check at a time: hold repair stops where its smallest delay cell would
# cost an end its setup margin, and setup repair keeps the hold buffers in its way. Input paths
# with late port budgets and long clock latencies leave such ends (the retransmit request register
# behind rtx_ready takes between about 120 and 185 ps of logic at SS). For each end that misses
# either margin, the procedures here try the changes that touch that end alone: another size or
# threshold for each cell whose output reaches only this end, another delay cell or none in place
# of one of its delay cells, or a buffer before the end's pin. Each change is timed at both corners
# and undone unless it raises the end's smaller slack over its margin.

# Cells that drive only the given pin, walking back through single-load nets
proc own_cells {pin_name depth} {
  set block [ord::get_db_block]
  set cells {}
  set frontier [list [$block findITerm $pin_name]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} {
        continue
      }
      set loads 0
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        } elseif {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "NULL" || $loads != 1} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
        continue
      }
      if {$inst in $cells} {
        continue
      }
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# The one load pin of a delay cell's output, or nothing
proc delay_cell_load {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

# Masters that may stand in for a cell: the same function at another size or threshold
proc balance_masters {} {
  set groups [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $name -> base vt]} {
        continue
      }
      if {$vt ni $::threshold_voltages} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        dict lappend groups $base $master
      }
    }
  }
  return $groups
}

# Slack of the worst setup path at SS and the worst hold path at FF into a pin, in ps
proc end_slacks {pin} {
  set setup 1e3
  set hold 1e3
  foreach path [find_timing_paths -to $pin -path_delay max -scene ss] {
    set setup [expr {[$path slack] / 1e-12}]
  }
  foreach path [find_timing_paths -to $pin -path_delay min -scene ff] {
    set hold [expr {[$path slack] / 1e-12}]
  }
  return [list $setup $hold]
}

# The end's score: its smaller slack over the margins
proc end_score {slacks setup_margin hold_margin} {
  lassign $slacks setup hold
  return [expr {min($setup - $setup_margin, $hold - $hold_margin)}]
}

# Ends under either margin, with their D pins
# Ends that start at an input port are held to the ports' margins, so the search reaches up to
# the larger of the two.
proc narrow_ends {setup_margin hold_margin} {
  set ends {}
  foreach {kind scene index margin} [list max ss 0 $setup_margin min ff 1 $hold_margin] {
    set reach $margin
    if {[info exists ::balance_port_margins]} {
      set reach [expr {max($margin, [lindex $::balance_port_margins $index])}]
      if {[info exists ::balance_port_overrides]} {
        dict for {port margins} $::balance_port_overrides {
          set reach [expr {max($reach, [lindex $margins $index])}]
        }
      }
    }
    foreach path [find_timing_paths -path_delay $kind -scene $scene -slack_max $reach \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || $name in $ends} {
        continue
      }
      set own [lindex [end_margins $pin $setup_margin $hold_margin] $index]
      if {[$path slack] / 1e-12 < $own} {
        lappend ends $name
      }
    }
  }
  return $ends
}

# Margins of an end, those of the input ports where its worst hold path starts at one
proc end_margins {pin setup_margin hold_margin} {
  if {![info exists ::balance_port_margins]} {
    return [list $setup_margin $hold_margin]
  }
  foreach path [find_timing_paths -to $pin -path_delay min -scene ff] {
    set start [$path startpoint]
    if {[$start is_top_level_port]} {
      set port [get_full_name $start]
      if {[info exists ::balance_port_overrides] && [dict exists $::balance_port_overrides $port]} {
        return [dict get $::balance_port_overrides $port]
      }
      return $::balance_port_margins
    }
  }
  return [list $setup_margin $hold_margin]
}

# Try every change at one end and keep the best, a few rounds deep; returns the changes kept
proc balance_end {pin_name groups setup_margin hold_margin buffer_cells} {
  set pin [get_pins $pin_name]
  lassign [end_margins $pin $setup_margin $hold_margin] setup_margin hold_margin
  set kept 0
  for {set round 0} {$round < 3} {incr round} {
    set score [end_score [end_slacks $pin] $setup_margin $hold_margin]
    if {$score >= 0} {
      break
    }
    set best_score $score
    set best {}

    # Another master for each cell of the end's own
    foreach inst [own_cells $pin_name 3] {
      set master [$inst getMaster]
      if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] -> base]} {
        continue
      }
      if {![dict exists $groups $base]} {
        continue
      }
      foreach other [dict get $groups $base] {
        if {$other eq $master} {
          continue
        }
        $inst swapMaster $other
        set trial [end_score [end_slacks $pin] $setup_margin $hold_margin]
        if {$trial > $best_score + 0.1} {
          set best_score $trial
          set best [list swap $inst $other]
        }
        $inst swapMaster $master
      }
    }

    # No delay cell, or another one, for the first delay cell of the end's own
    # Hold repair sizes its delay cells for FF alone, and at SS they take about 2.5 times as long.
    foreach inst [own_cells $pin_name 3] {
      set master [$inst getMaster]
      set load [delay_cell_load $inst]
      if {[$master getName] ni $::hold_cells || $load eq ""} {
        continue
      }
      remove_buffers [list [$inst getName]]
      set trial [end_score [end_slacks $pin] $setup_margin $hold_margin]
      set restored [insert_buffer -buffer_cell [$master getName] -load_pins [list $load] \
                      -buffer_name balance -net_name balance]
      set inst [[ord::get_db_block] findInst [get_full_name $restored]]
      if {$trial > $best_score + 0.1} {
        set best_score $trial
        set best [list remove [$inst getName]]
      }
      foreach name $::hold_cells {
        set other [[ord::get_db] findMaster $name]
        if {$other eq "NULL" || $other eq $master} {
          continue
        }
        $inst swapMaster $other
        set trial [end_score [end_slacks $pin] $setup_margin $hold_margin]
        if {$trial > $best_score + 0.1} {
          set best_score $trial
          set best [list swap $inst $other]
        }
        $inst swapMaster $master
      }
      break
    }

    # A buffer before the pin
    foreach cell $buffer_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name balance \
                    -net_name balance]
      set trial [end_score [end_slacks $pin] $setup_margin $hold_margin]
      remove_buffers [list [get_full_name $buffer]]
      if {$trial > $best_score + 0.1} {
        set best_score $trial
        set best [list buffer $cell]
      }
    }

    if {$best eq {}} {
      break
    }
    if {[lindex $best 0] eq "swap"} {
      [lindex $best 1] swapMaster [lindex $best 2]
    } elseif {[lindex $best 0] eq "remove"} {
      remove_buffers [list [lindex $best 1]]
    } else {
      insert_buffer -buffer_cell [lindex $best 1] -load_pins [list $pin] -buffer_name balance \
        -net_name balance
    }
    incr kept
    puts [format "flow: balance %s: %s, score %.1f -> %.1f ps" $pin_name \
      [lrange $best 0 0] $score $best_score]
  }
  return $kept
}

# Balance every narrow end; returns the count of changes kept
proc balance_ends {setup_margin hold_margin buffer_cells} {
  set groups [balance_masters]
  set kept 0
  set ends [narrow_ends $setup_margin $hold_margin]
  puts "flow: [llength $ends] ends under a margin before balancing"
  foreach name $ends {
    incr kept [balance_end $name $groups $setup_margin $hold_margin $buffer_cells]
  }
  return $kept
}
