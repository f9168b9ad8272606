# Layout picture

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set level_dir [file dirname $::env(PICTURE_DEF)]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_voltages {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, without supply wires and taps
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
