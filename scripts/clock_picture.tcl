# Picture of a tile's clock network: the tree's buffers in cyan and the clock gates in yellow
# openroad -exit -no_init scripts/clock_picture.tcl, with FLOW_HOME, PICTURE_DEF and PICTURE_FILE set

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)
set picture $::env(PICTURE_FILE)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.04}]

set buffers {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [$inst getName]
  } elseif {[string match clkbuf* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
if {![llength $buffers] || ![llength $gates]} {
  puts "PICTURE ERROR: [llength $buffers] clock buffers and [llength $gates] clock gates found"
  exit 1
}
puts "picture: [llength $buffers] clock buffers, [llength $gates] clock gates"

# An error inside the layout viewer does not reach the exit code, so the picture is looked for after it.
file delete $picture

proc draw {} {
  global picture resolution buffers gates
  foreach name $buffers {
    gui::highlight_inst $name 2
  }
  foreach name $gates {
    gui::highlight_inst $name 1
  }
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $picture
}

gui::show draw false
if {![file exists $picture]} {
  puts "PICTURE ERROR: no picture was written to $picture"
  exit 1
}
