# Picture of the ECO 1 top with the cells that the ECO added marked: flops red, clock gates yellow, logic green
#
# QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/eco_picture.tcl, from the repository,
# with FLOW_HOME set, after the ECO stage has written eco1.changes.rpt.

proc stop {message} {
  puts "PICTURE ERROR: $message"
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set repository [file normalize [file dirname [info script]]/..]
set layouts [file normalize [setting ECO_LAYOUTS $repository/build/flow]]
set eco $layouts/pie_top_eco1
set picture [file normalize [setting PICTURE_FILE $repository/runs/eco1-cells.png]]
set resolution [setting PICTURE_RESOLUTION 0.08]
set changes $eco/eco1.changes.rpt
foreach path [list $changes $eco/final.def $layouts/pie_tile/pie_tile.lef] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $layouts/pie_tile/pie_tile.lef
read_def $eco/final.def

# The highlights need the layout viewer running, so the drawing runs inside it.
proc draw {} {
  global changes picture resolution
  set block [ord::get_db_block]
  set counts {flop 0 gate 0 logic 0}
  set source [open $changes]
  while {[gets $source line] >= 0} {
    # The names keep the database's escapes, so the line is split, not read as a list.
    lassign [split $line " "] title name master
    if {$title ne "added"} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      stop "added cell $name is not in the layout"
    }
    set kind [expr {[regexp {^SDF} $master] ? "flop" : ([regexp {^ICG} $master] ? "gate" : "logic")}]
    gui::highlight_inst $name [dict get {flop 4 gate 1 logic 0} $kind]
    dict incr counts $kind
  }
  close $source
  if {[dict get $counts flop] == 0} {
    stop "no added flop in $changes"
  }
  puts "picture: marked $counts"

  # Macros and marked cells only: no wires, fillers or other cells
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  set units [$block getDbUnitsPerMicron]
  set y [expr {[[$block getDieArea] yMax] / double($units) - 6}]
  foreach {text colour} [list "red: [dict get $counts flop] flops" #ff0000 \
                              "yellow: [dict get $counts gate] clock gates" #ffff00 \
                              "green: [dict get $counts logic] logic cells" #00ff00] {
    gui::add_label 4 $y $text "left center" $colour 20
    set y [expr {$y - 6}]
  }
  save_image -resolution $resolution $picture
  puts "picture: wrote $picture"
}

gui::show draw false
