# Scan flip-flop swap

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
# One tie cell feeds every SI pin. Its net is kept from buffering, because stitching replaces it.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap each plain flip-flop for its scan twin
# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same threshold; both have only QN, so
# the stored polarity stays as synthesized.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  if {$group ne "NULL" && $group ne ""} {
    $group addInst $scan
  }
  incr swapped
}
$tie_net setDoNotTouch 1
puts "flow: swapped $swapped flip-flops for scan flip-flops"

# Check that no plain flip-flop is left
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
  error "flow: $plain flip-flops without a scan twin remain"
}

source_hook scan_swap
save_stage 3_scan
