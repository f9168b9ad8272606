# Engine level settings

# Views
# The banks come from the bank level's own build; the SRAMs stay inside them.
set bank_views [file join [file dirname $level_dir] rob_bank views]
set macro_lefs [list $bank_views/rob_bank.lef]
set macro_libraries [list $bank_views/rob_bank_CORNER.lib]

# Synthesis
set synth_blackboxes {rob_bank}

# Floorplan
# The die is twice as wide as tall; its height is two bank rows and the spine between them.
set core_margin 2.16
set aspect_ratio 2.0
set spine_height 111.0
set bank_channel 5.0
set bank_master rob_bank
set keepout_size 45.0
set keepout_from_east [expr {1.0 / 3.0}]
set macro_halo 1.0
set routing_layers M2-M7
set top_layer M7
set keepout_layer M7

# Power grid
# M9 carries one VSS and one VDD strap every 50 um, centred at x = 5 + 50i and 30 + 50i, under
# the columns of 16 um bumps; M8 crosses them every 25 um a net and M7 reaches down to the banks'
# M6 pins and the engine's own M6 straps.
set grid_pin_layer M9
set grid_fed_at_pins 0
set grid_straps {
  M5 0.12 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
  M7 0.544 4.856 10.8 1.000
  M8 1.6 10.9 25.0 2.000
  M9 1.6 23.4 50.0 2.840
}
# Vias above M6 keep the deck's cut spacing only at these pitches.
set grid_connections {
  M1 M2 -
  M2 M5 -
  M5 M6 -
  M6 M7 0.078
  M7 M8 -
  M8 M9 0.114
}
# M8 and M9 lack resistance in the platform's values; these follow its extraction rules.
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.60

# Unit regions: place, instance patterns and width in um (the strip takes its whole area)
set unit_regions {
  west   {u_ingress.*}           24
  centre {u_alloc.* u_xbar.u_seen.*} 40
  east   {u_egress.* u_rtx.*}    30
  strip  {u_csr.*}               0
}
