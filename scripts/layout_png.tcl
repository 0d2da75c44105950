set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins; the power grid and the routing would hide the placement.
save_image -width [expr {[info exists ::env(PNG_WIDTH)] ? $::env(PNG_WIDTH) : 1600}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PNG_FILE)
