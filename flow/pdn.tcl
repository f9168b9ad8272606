# Power grid

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_scan
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# Rails on M1 and M2 follow the rows. Each strap layer is a list of width, spacing, pitch and
# offset from the level's settings; the top layer's straps become the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $grid_connections {
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
if {$level eq "rob_bank"} {
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Join the banks' M6 supply pins to the M7 straps that cross them
if {$level eq "rob_engine"} {
  define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
  foreach {lower upper cut_pitch} $grid_connections {
    if {$lower eq "M6"} {
      add_pdn_connect -grid banks -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# Keep every strap out of the keep-out
# pdngen avoids routing obstructions, and the keep-out has none on the layer that signals may
# cross, so one is added there for the grid alone and removed afterwards.
set grid_blockages {}
if {$level eq "rob_engine"} {
  set keepout_box [lindex [$block getBlockages] 0]
  set box [$keepout_box getBBox]
  set layer [[[ord::get_db] getTech] findLayer $keepout_layer]
  lappend grid_blockages [odb::dbObstruction_create $block $layer \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $grid_blockages {
  odb::dbObstruction_destroy $obstruction
}

# Check that every supply net reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source_hook pdn
save_stage 4_pdn
