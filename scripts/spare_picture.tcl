# Picture of a level with its spare groups marked: unused spares yellow, spares that an ECO connected red
#
# QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/spare_picture.tcl, from the repository,
# with FLOW_HOME, PICTURE_LEVEL (pie_tile or a top's build folder name) and PICTURE_FILE set. A top's ECO stage
# report (ecoN.changes.rpt, lines "spare NAME MASTER") marks the used spares.

proc stop {message} {
  puts "PICTURE ERROR: $message"
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

foreach name {FLOW_HOME PICTURE_LEVEL PICTURE_FILE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set repository [file normalize [file dirname [info script]]/..]
set layouts [file normalize [setting PICTURE_LAYOUTS $repository/build/flow]]
set level $::env(PICTURE_LEVEL)
set picture [file normalize $::env(PICTURE_FILE)]
set resolution [setting PICTURE_RESOLUTION 0.08]
set def $layouts/$level/final.def
if {![file readable $def]} {
  stop "missing input $def"
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level ne "pie_tile"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $layouts/pie_tile/pie_tile.lef
}
read_def $def

set used {}
foreach report [glob -nocomplain $layouts/$level/eco*.changes.rpt] {
  set source [open $report]
  while {[gets $source line] >= 0} {
    lassign [split $line " "] title name
    if {$title eq "spare"} {
      dict set used $name 1
    }
  }
  close $source
}

# The highlights need the layout viewer running, so the drawing runs inside it.
proc draw {} {
  global picture resolution used
  set block [ord::get_db_block]
  set spares 0
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      continue
    }
    incr spares
    dict set groups $group 1
    gui::highlight_inst [$inst getName] [expr {[dict exists $used [$inst getName]] ? 4 : 1}]
  }
  if {$spares == 0} {
    stop "the layout has no spare cells"
  }
  dict for {name flag} $used {
    if {[$block findInst $name] eq "NULL"} {
      stop "used spare $name is not in the layout"
    }
  }
  puts "picture: [dict size $groups] groups, $spares spares, [dict size $used] used"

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
  set height [expr {[[$block getDieArea] yMax] / double($units)}]
  set step [expr {$height / 50.0}]
  set y [expr {$height - $step}]
  foreach {text colour} [list "yellow: [dict size $groups] spare groups, $spares cells" #ffff00 \
                              "red: [dict size $used] spares used by ECOs" #ff0000] {
    gui::add_label 2 $y $text "left center" $colour [expr {max(10, int($step * 3))}]
    set y [expr {$y - $step}]
  }
  save_image -resolution $resolution $picture
  puts "picture: wrote $picture"
}

gui::show draw false
