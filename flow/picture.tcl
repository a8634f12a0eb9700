# Pictures of a level's layout, from the DEF of one stage

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PICTURE_LEVEL)
set build $::env(BUILD)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build/$level/$stage.png"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set tile [expr {[info exists ::env(PICTURE_TILE)] ? $::env(PICTURE_TILE) : "pie_tile"}]
if {[string match pie_top* $level]} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $build/$tile/pie_tile.lef
}
read_def $build/$level/$stage.def
save_image -resolution $resolution $picture
