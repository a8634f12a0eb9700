# Picture of a level with its spare groups marked: unused spares yellow, spares that an ECO connected red and
# ringed with a label, so that they show at the scale of the whole level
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

# used spares, each with the ECO that connected it
set used {}
foreach report [lsort [glob -nocomplain $layouts/$level/eco*.changes.rpt]] {
  regexp {^eco([0-9]*)} [file tail $report] -> number
  set source [open $report]
  while {[gets $source line] >= 0} {
    lassign [split $line " "] title name
    if {$title eq "spare"} {
      dict set used $name [string trim "ECO $number"]
    }
  }
  close $source
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]

# spare groups
set spares {}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    lappend spares [$inst getName]
    dict set groups $group 1
  }
}
if {![llength $spares]} {
  stop "the layout has no spare cells"
}

# used spares by group, with their centres in um
set marks {}
dict for {name eco} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "used spare $name is not in the layout"
  }
  if {![regexp {^(spare_g[0-9]+)_(.+)$} $name -> group cell]} {
    stop "used spare $name belongs to no spare group"
  }
  set box [$inst getBBox]
  dict lappend marks $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $cell $eco]
}
puts "picture: [dict size $groups] groups, [llength $spares] spares, [dict size $used] used, in [dict size $marks]\
  of the groups"

# An error inside the layout viewer does not reach the exit code, so the checks above run before it and the
# picture is looked for after it.
file delete $picture

proc draw {} {
  global picture resolution used spares groups marks width height
  foreach name $spares {
    gui::highlight_inst $name [expr {[dict exists $used $name] ? 4 : 1}]
  }

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Label sizes are in pixels of the picture, whatever its resolution. The ring is a circle glyph about an eighth
  # of the picture's width across (1.4 times its size), centred on the used cells of each group, with their names
  # beside it.
  set text_size [expr {max(10, int($width / $resolution / 60))}]
  set step [expr {1.8 * $text_size * $resolution}]
  set ring_size [expr {max(40, int($width / $resolution / 11))}]
  set ring_radius [expr {0.7 * $ring_size * $resolution}]
  dict for {group cells} $marks {
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # The glyph sits below the middle of its line, by about 0.13 of its size.
    gui::add_label $x [expr {$y + 0.13 * $ring_size * $resolution}] "\u25ef" "center" #ff0000 $ring_size
    set ecos [lsort -unique [lmap cell $cells {lindex $cell 3}]]
    set text "$group: [join [lsort [lmap cell $cells {lindex $cell 2}]] {, }] ([join $ecos {, }])"
    if {$x < $width / 2} {
      gui::add_label [expr {$x + 1.1 * $ring_radius}] $y $text "left center" #ff0000 $text_size
    } else {
      gui::add_label [expr {$x - 1.1 * $ring_radius}] $y $text "right center" #ff0000 $text_size
    }
  }

  set unused [expr {[llength $spares] - [dict size $used]}]
  set legend [list "yellow: $unused unused spares in [dict size $groups] groups" #ffff00]
  if {[dict size $used]} {
    set count [dict size $marks]
    set noun [expr {$count == 1 ? "group" : "groups"}]
    lappend legend "red, ringed: [dict size $used] spares used by ECOs, in $count $noun" #ff0000
  } else {
    lappend legend "red, ringed: spares used by ECOs, none in this layout" #ff0000
  }
  set y [expr {$height - $step}]
  foreach {text colour} $legend {
    gui::add_label 2 $y $text "left center" $colour $text_size
    set y [expr {$y - $step}]
  }
  save_image -resolution $resolution $picture
}

gui::show draw false
if {![file exists $picture]} {
  stop "no picture was written to $picture"
}
puts "picture: wrote $picture"
