set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(IMAGE_DEF)

set supply $::env(IMAGE_SUPPLY)
set wires [expr { [info exists ::env(IMAGE_WIRES)] ? $::env(IMAGE_WIRES) : false }]
set options {}
foreach { control value } [list "Nets/Signal" $wires "Nets/Clock" $wires "Nets/Power" $supply \
  "Nets/Ground" $supply "Instances/Physical/*" false "Shape Types/Routing/*" [expr { $supply || $wires }]] {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
