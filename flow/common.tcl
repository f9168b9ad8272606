# Settings that both levels share

# Corners
set corners {ss}
set corner_tags {ss SS ff FF tt TT}

# Cells
# Flip-flops come from one threshold and only where ASAP7 has a scan twin, because the scan
# swap turns each DFFHQN into SDFH. Scan cells and clock gates come from the RTL or that swap.
set threshold_voltages {L R}
set flop_threshold L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
foreach vt $threshold_voltages {
  if {$vt ne $flop_threshold} {
    lappend dont_use_cells DFFHQN*_ASAP7_75t_$vt DFFLQN*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt
  }
}
set synth_dont_use_cells [concat $dont_use_cells SDF*]
set tap_cell TAPCELL_ASAP7_75t_$flop_threshold
set tie_low_cell TIELOx1_ASAP7_75t_$flop_threshold
set tie_high_cell TIEHIx1_ASAP7_75t_$flop_threshold
set sram_master fakeram_256x128

# Synthesis
set synth_effort medium

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_distance 25
set extra_layer_rc {}
