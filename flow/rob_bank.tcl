# Bank partition settings

# Views
set macro_lefs [list $platform/lef/$sram_master.lef]
set macro_libraries [list $platform/lib/NLDM/$sram_master.lib]

# Synthesis
set synth_blackboxes {}
set synth_kept_modules {}

# Floorplan
# The width is the engine's bank pitch; the height follows from the synthesized area.
set die_width 180.0
set core_margin 2.16
set utilization 0.63
set macro_halo 1.0
set pin_layer M5
set routing_layers M2-M6
set top_layer M6

# Power grid
# The engine feeds every M6 strap from M7, so the bank's own drop counts from its pins.
set grid_pin_layer M6
set grid_fed_at_pins 1
# Straps: layer, width, spacing, pitch and offset in um; each pitch holds one VDD and one VSS strap
set grid_straps {
  M5 0.12 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
}
# Connections: lower and upper layer, cut pitch or "-" for the default vias
set grid_connections {
  M1 M2 -
  M2 M5 -
  M5 M6 -
}

# Hold margins
# Each picosecond of hold margin over 8 ps before routing costs the bank about 400 delay cells,
# mostly at scan joins and SRAM pins, so the bank keeps 8 ps there. On the routed bank the
# router's repair at 11 ps added 1,138 hold buffers, where the ECO's balancing, which puts one
# cell before an end's pin, took the same ends there with 133. The repair stops at 4 ps, and the
# balancing runs up to five rounds, because a rerouted net can move a neighbouring end's slack.
set hold_margin 8
set eco_hold_margin 4
set balance_hold_margin 12
set balance_rounds 5

# Placement
set place_density 0.60
