# Engine level settings

# Views
# The banks come from the bank level's own build; the SRAMs stay inside them.
set bank_views [file join [file dirname $level_dir] rob_bank views]
set macro_lefs [list $bank_views/rob_bank.lef]
set macro_libraries [list $bank_views/rob_bank_CORNER.lib]

# Synthesis
set synth_blackboxes {rob_bank}
# The spine's merge stages and the crossbar's slices keep their borders, so that their gates,
# and not only their registers, carry the instance path that the unit regions place by.
set synth_kept_modules {rob_spine_merge rob_xbar_west rob_xbar_east rob_xbar_repeater}

# Floorplan
# The die is twice as wide as tall; its height is two bank rows and the spine between them.
set core_margin 2.16
set aspect_ratio 2.0
set spine_height 111.0
# With the bank's 180 um width, this channel makes the bank pitch 185.328 um, a whole number of
# 0.432 um (the common step of sites and M5 tracks), so that every bank's pins land on tracks.
set bank_channel 5.328
set bank_master rob_bank
set keepout_size 45.0
set keepout_from_east [expr {1.0 / 3.0}]
set macro_halo 1.0
set routing_layers M2-M7
set top_layer M7
set keepout_layer M7

# Pins
# The engine's own scan chains are stitched in strips along the north edge, so their ports are
# spread over that edge in this order, west to east.
set engine_scan_chains {32 33 34 35 36 37 38 39}

# Power grid
# M9 carries one VSS and one VDD strap every 50 um, centred at x = 12.5 + 50i and 37.5 + 50i, so
# that a column of 16 um bumps over each stays inside its 50 um square; M8 crosses them every 25 um
# a net and M7 reaches down to the banks' M6 pins and the engine's own M6 straps.
set grid_pin_layer M9
set grid_fed_at_pins 0
set grid_straps {
  M5 0.12 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
  M7 0.544 4.856 10.8 1.000
  M8 1.6 10.9 25.0 2.000
  M9 1.6 23.4 50.0 10.340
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

# Grid ECO after routing (grid_eco.tcl)
# Sign-off draws each bank's power along the centre line of its supply pins, and the bank centres
# lie up to 25 um from the nearest M9 strap of a net, so M8 carries each bank's current sideways to
# the bumps. After routing, so that no cell or signal wire moves: a VDD and VSS pair of M7 straps
# goes over each bank's centre line where the routed wires leave room; M8 gets two more straps of
# 2 um a net in every 25 um, so that each net has one every 8.33 um; and each 16 um bump gets two
# more M9 straps of 3.2 um under it, 6.4 um to either side of its centre strap, their outer edges
# at the pad's edges, so that the pad's whole width feeds the grid and M9 carries the current
# between the pads in three straps. (1.6 um straps 3.6 um from the centre strap were tried too: the
# grid generator left them out without a message.) M8 and M9 carry no signal.
set grid_eco_centre_pair {M7 0.544 0.416}
set grid_eco_straps {
  M8 2.0 2.17 25.0 6.17 POWER
  M8 2.0 2.17 25.0 18.67 GROUND
  M9 3.2 21.8 50.0 3.94 GROUND
  M9 3.2 21.8 50.0 16.74 GROUND
}
set grid_eco_connections {M6 M7 0.078 M7 M8 - M8 M9 0.114}

# Placement
set place_density 0.60

# Unit regions
# Each entry names a region, the instance patterns that it holds and where it lies: a width in um
# at the west, centre or east end of the spine, the whole north-east strip, or the spine beside a
# bank from one fraction of its width to another. The crossbar follows the ingress bus east, so
# that no leg is longer than about 300 um: column 1 steers in the channel before its write pins,
# the repeater stands before column 2, which steers beside its pins, and column 3 steers at the
# centre, between the repeater and its two banks. The allocator and the credit check stay at the
# west end with the ingress, whose request, credit and port registers they use. Each spine
# column's pipelines sit by its banks' result pins, and the half and final registers between the
# columns and the east end.
# Only the AXI4-Lite port registers and the AXI4-Lite reset synchronizer are held in the north-east
# strip: the counters and the core copy of the configuration follow their logic, which otherwise
# piles up at the strip's west edge beside u_bank3, where the router cannot clear the crowd. Left
# free, the synchronizer's first stage went to the spine, 128 um from the leaf buffer that it shares
# with the second stage, and its clock pin saw 59.5 ps of slew at TT (run 6).
set unit_regions {
  column1  {u_xbar.g_slice[1].* u_xbar.g_slice[5].*} {u_bank0 0.92 1.18}
  west     {u_ingress.* u_alloc.* u_xbar.u_check.*} 40
  spine0   {u_spine.g_column[0].*} {u_bank0 0.40 0.90}
  repeater {u_xbar.u_repeater.*} {u_bank1 0.38 0.58}
  spine1   {u_spine.g_column[1].*} {u_bank1 0.60 0.85}
  column2  {u_xbar.g_slice[2].* u_xbar.g_slice[6].*} {u_bank2 0.10 0.36}
  centre   {u_xbar.g_slice[3].* u_xbar.g_slice[7].* u_xbar.u_seen.* u_spine.centre_*
            u_spine.tick_count*} 40
  spine2   {u_spine.g_column[2].* u_spine.g_half[0].*} {u_bank2 0.66 0.95}
  spine3   {u_spine.g_column[3].*} {u_bank3 0.60 1.00}
  spine7   {u_spine.g_half[1].* u_spine.u_return_final.* u_spine.u_hole_final.*} {u_bank7 0.55 0.95}
  east     {u_egress.* u_rtx.*} 40
  strip    {u_csr.aw_* u_csr.ar_* u_csr.w_* u_csr.*ready_q u_csr.*valid_q u_csr.*resp_q u_csr.rdata_q*
            u_axil_reset.*} 0
}

# Port buffers
# The engine's ports face the chip, and sign-off asks for a buffer at each port that switches.
set port_buffers 1

# Test ports
# The functional constraints hold the scan inputs still too, so repairs lift their cases as well.
lappend test_ports scan_in*

# Clock tree
# The tree builder matches the bank clock pins to the insertion delay of the banks' timing views,
# so the engine's registers come out about 600 ps (SS) behind clk_core. clk_axil has a short tree
# of its own, which is delayed at its root by a chain of tree buffers until its registers meet
# clk_core's mean arrival, because the two clocks are timed as one synchronous pair.
set clock_alignment {clk_axil clk_core}
set clock_alignment_tolerance 5.0
set clock_delay_cell BUFx12_ASAP7_75t_$flop_threshold
# The regular threshold slows the banks that the tree reaches early; the tree's own threshold
# speeds those that it reaches late, which the west banks are by about 16 ps (run 9).
set bank_alignment_cells {}
foreach vt [list R $flop_threshold] {
  lappend bank_alignment_cells {*}[lmap cell {BUFx8 BUFx12 BUFx16f BUFx24} {format %s_ASAP7_75t_%s $cell $vt}]
}

# Hold repair
# The port budgets count from a register clocked 600 ps behind the clock port, so the 5% derates
# leave every input about 100 ps of hold to make up; the delay cells of the regular threshold give
# twice the delay of a buffer of the same area.
lappend hold_cells {*}[lmap size {1 2 3 4} {format HB%sxp67_ASAP7_75t_R $size}]

# Margins of the input ports' ends in the ECO's balancing
# Flat timing counts the port budgets from the mean over both levels' registers, and the west banks'
# registers lie up to 17 ps after the engine's at SS, so it reads these ends about 8 ps lower in
# setup than the engine's own timing (run 9). Most input ends hold far more than 11 ps, and the
# balancing trades a delay cell of theirs for setup.
set balance_port_margins {19 11}

# Sign-off times one corner a session, each with a reference register of its own, and read the end
# behind rtx_ready 6.9 ps lower in setup and 5.1 ps higher in hold than the flow's two-corner
# session (engine of commit 406a70d), while flat timing read it 7.7 ps lower in setup and as high
# in hold. Its window leaves about 20 ps to share in flat timing, so the end is balanced to 10 ps
# of hold in the flow and the rest goes to setup.
set balance_port_overrides {rtx_ready {19 10}}

# Hold margins of the ECO
# As in the bank, the router's repair stops at 4 ps and the balancing takes the ends to 11 ps,
# which left the engine 779 cells smaller than the repair at 11 ps.
set eco_hold_margin 4
set balance_hold_margin 11

# Timing ECO
# A large ECO round near the banks' corners can leave the router a few violations; further calls
# from the standing wires clear them.
set eco_route_rounds 3

# Routing
# Wires from ports within 5 um of a bank cross it on M7 side by side; this spacing leaves
# a free track either side of each.
set crossing_port_spacing 0.096
set crossing_port_reach 5.0
