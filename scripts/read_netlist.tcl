set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design bisha_dpd
