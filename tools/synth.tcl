# Synthesis of one level

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
source flow/common.tcl
source flow/$level.tcl
set reports $level_dir/reports
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read slow-corner cells of every allowed threshold
# The first library sets the units (ps, fF), so the macros' views come last.
foreach vt $threshold_voltages {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
foreach library $macro_libraries {
  read_liberty [string map {CORNER ss} $library]
}

# Read the technology and cells for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_voltages {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Bar the cells that the layout must not meet
set_dont_use $synth_dont_use_cells
set_tie_cells -high [list $tie_high_cell H] -low [list $tie_low_cell L]

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the sources, leaving hardened levels as boxes
foreach module $synth_blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $level -include rtl {*}$::env(SYNTH_SOURCES)

# Keep the borders of the modules that placement finds by path
if {[llength $synth_kept_modules]} {
  set_keep_hierarchy -in_place {*}$synth_kept_modules
}
link_design $level

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(LEVEL_SDC)

# Time port budgets from the registers' clock
# The budgets count from the mean clock arrival at the registers, which the estimate cannot see
# before a tree exists; a latency of 0 gives it the same reference instead of the clock port.
set_clock_latency 0 [all_clocks]

# Keep the clock gates of the RTL, also those held open
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $synth_effort -stages $level_dir/stages

report_results > $reports/synth_results.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_checks.rpt
write_register_record $reports/synth_registers.tsv
write_netlist -flat -paths $level_dir/1_synth.v
