set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  foreach lef $::env(BLOCK_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# below about four pixels a micron the viewer leaves the cells out
save_image -resolution 0.23 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
