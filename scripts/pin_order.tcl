# Pin order of the engine for its neighbours

set platform $::env(PLATFORM_DIR)
set def_file $::env(PIN_DEF)
set out_dir $::env(PIN_OUT)
file mkdir $out_dir

# read the layout
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $::env(PIN_BANK_LEF)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# sort every pin to the edge it lies on
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [lrange [$bterm getBPins] 0 0] {
    foreach box [lrange [$bpin getBoxes] 0 0] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } else {
        set edge area
        set along $x
      }
      lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] $layer $x $y]
    }
  }
}

# write one file an edge, in order along it
set written 0
foreach edge {west east north south area} {
  set chosen [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]]
  if {![llength $chosen]} {
    continue
  }
  set file [open $out_dir/pins_$edge.csv w]
  puts $file "order,pin,direction,layer,x_um,y_um"
  set order 0
  foreach row $chosen {
    lassign $row - - name direction layer x y
    puts $file [format "%d,%s,%s,%s,%.3f,%.3f" $order $name $direction $layer $x $y]
    incr order
  }
  close $file
  incr written [llength $chosen]
  puts "pin_order: $edge edge, [llength $chosen] pins"
}
if {$written != [llength [$block getBTerms]]} {
  puts "pin_order: FAIL $written pins written for [llength [$block getBTerms]] ports"
  exit 1
}
puts "pin_order: $written pins written to $out_dir"
