# Cells as placed over both levels

set target 320000
set slvt_limit 28.0
set bank_master rob_bank

# Stop when a figure cannot be computed
proc give_up {figure} {
  puts "FAIL cells as placed: $figure"
  exit 1
}

# Count one level's placed cells, leaving out macros, fill, decaps and taps
proc count_level {def_file} {
  global bank_master
  if {![file readable $def_file]} {
    give_up "$def_file not found"
  }
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  if {[catch {read_def $def_file} message]} {
    give_up "$def_file could not be read: $message"
  }
  set block [ord::get_db_block]
  set counts [dict create cells 0 slvt 0 macros 0 banks 0 left_out 0 unplaced 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      if {$name eq $bank_master} {
        dict incr counts banks
      }
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr counts left_out
    } else {
      dict incr counts cells
      if {[string match {*_SL} $name]} {
        dict incr counts slvt
      }
      if {![$inst isPlaced]} {
        dict incr counts unplaced
      }
    }
  }
  puts [format "count_cells: %s from %s, %d cells (%d SLVT, %d unplaced), %d macros, %d fill and tap cells left out" \
    [$block getName] $def_file [dict get $counts cells] [dict get $counts slvt] [dict get $counts unplaced] \
    [dict get $counts macros] [dict get $counts left_out]]
  return $counts
}

# Read the libraries
foreach name {CHECK_BANK_DEF CHECK_ENGINE_DEF} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  give_up "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lefs {*}$::env(CHECK_LEFS)
}
foreach lef $lefs {
  if {![file readable $lef]} {
    give_up "$lef not found"
  }
  read_lef $lef
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

# Count each level
set bank [count_level $::env(CHECK_BANK_DEF)]
set engine [count_level $::env(CHECK_ENGINE_DEF)]
set copies [dict get $engine banks]
if {$copies == 0} {
  give_up "no $bank_master instance in the engine"
}
if {[dict get $bank cells] == 0 || [dict get $engine cells] == 0} {
  give_up "a level has no cells"
}
if {[dict get $bank unplaced] || [dict get $engine unplaced]} {
  give_up "a level has unplaced cells"
}

# Add the levels
set total [expr {[dict get $engine cells] + $copies * [dict get $bank cells]}]
set slvt [expr {[dict get $engine slvt] + $copies * [dict get $bank slvt]}]
set macros [expr {[dict get $engine macros] - $copies + $copies * [dict get $bank macros]}]
set deviation [expr {100.0 * ($total - $target) / $target}]
puts [format "NOTE cells as placed: %d = %d + %d x %d, %+.1f%% against about %d, %d SRAM macros" \
  $total [dict get $engine cells] $copies [dict get $bank cells] $deviation $target $macros]

set share [expr {100.0 * $slvt / $total}]
set status [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %.1f%% of %d cells (limit %.0f%%)" $status $share $total $slvt_limit]
exit [expr {$status eq "PASS" ? 0 : 1}]
