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

# Corners from the clock tree on
# Setup closes at SS and hold at FF, so the stages after placement load both.
set closing_corners {ss ff}

# Clock tree
# Clock buffers come in the flip-flops' threshold. The slew aim in ps holds at SS, which leaves
# room under the 60 ps at TT that sign-off allows at register clock pins.
set clock_buffers [lmap size {12 16f 24} {format BUFx%s_ASAP7_75t_%s $size $flop_threshold}]
set clock_slew 50

# Timing repair margins in ps
# The ECO works on extracted wires, as sign-off does, so its margins are smaller. Hold keeps a few
# ps there too, which flat timing across the levels loses inside a block.
set setup_margin 15
set hold_margin 11
set eco_setup_margin 13
set eco_hold_margin 11

# Rounds of the ECO's balancing, and the buffers that it may put before an end (balance.tcl)
set balance_rounds 3
set balance_buffers [list BUFx2_ASAP7_75t_$flop_threshold HB1xp67_ASAP7_75t_$flop_threshold BUFx2_ASAP7_75t_R]

# Port buffers
# A partition's ports meet its own logic directly, as its parent buffers the wires to them.
set port_buffers 0

# Limit repair before routing keeps this share of each slew and load limit in hand, in percent
set limit_margin 10

# Test ports that the functional constraints hold by case analysis
set test_ports {scan_en test_mode}

# Hold repair may use the delay cells that the general cell list bars
set hold_cells [lmap size {1 2 3 4} {format HB%sxp67_ASAP7_75t_%s $size $flop_threshold}]

# Routing
set route_iterations 64

# Fill
# Only plain fillers go in after routing: the decap cells carry M1 shapes that can meet wires.
# Each threshold needs its own, so that a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt $threshold_voltages {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
