set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(SCAN_DEF)

# taps and fill have no function and no model
write_verilog -remove_cells { TAPCELL* FILLER* DECAP* } $::env(SCAN_NETLIST)
