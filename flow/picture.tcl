# Picture of a stage's DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins show better without the supply straps
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(IMAGE)
