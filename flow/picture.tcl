# Pictures of the placed levels, from their DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PICTURE_LEVEL)
set build $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "pie_top"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $build/pie_tile/pie_tile.lef
}
read_def $build/$level/place.def
save_image -resolution 0.1 $build/$level/place.png
