# Spare cell groups: a grid of small clusters over the standard-cell area, for metal-only changes

# One group, in the order in which its cells sit along two rows. The AO22 with the group's inverter is the 2:1
# select, since the library has no multiplexer.
set spare_kinds {
  flop   SDFHx1_ASAP7_75t_L
  inv2   INVx2_ASAP7_75t_L
  inv4   INVx4_ASAP7_75t_L
  buf2   BUFx2_ASAP7_75t_L
  buf4   BUFx4_ASAP7_75t_L
  nand0  NAND2x1_ASAP7_75t_L
  nand1  NAND2x1_ASAP7_75t_L
  nor0   NOR2x1_ASAP7_75t_L
  nor1   NOR2x1_ASAP7_75t_L
  ao0    AO21x1_ASAP7_75t_L
  ao1    AO21x1_ASAP7_75t_L
  oa     OA21x2_ASAP7_75t_L
  sel    AO22x1_ASAP7_75t_L
  xor    XOR2x1_ASAP7_75t_L
  tielo  TIELOx1_ASAP7_75t_L
  tiehi  TIEHIx1_ASAP7_75t_L
}
set spare_pattern {^spare_g[0-9]+_}
set spare_reach 25.0

proc is_spare {inst} {
  global spare_pattern
  regexp $spare_pattern [$inst getName]
}

# The rows' free spans, less the macros and their halos, as {x0 x1 y} in microns
proc row_spans {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2 / $units}]]
  }
  return $spans
}

# Nearest point of the standard-cell area to x, y, and its distance
proc nearest_row_point {spans x y} {
  set best {}
  set best_distance 1e9
  foreach span $spans {
    lassign $span x0 x1 row_y
    set px [expr {min(max($x, $x0 + 4.0), $x1 - 4.0)}]
    if {$x1 - $x0 < 8.0} {
      continue
    }
    set distance [expr {hypot($px - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $row_y]
    }
  }
  return [list $best $best_distance]
}

# A register that only narrow rows reach, such as one between a tile's pins and a bank, gets its group at the middle
# of the nearest row that a group fits in (3.5 um).
proc narrow_row_point {spans x y} {
  set best {}
  set best_distance 1e9
  foreach span $spans {
    lassign $span x0 x1 row_y
    if {$x1 - $x0 < 3.5} {
      continue
    }
    set px [expr {$x1 - $x0 < 8.0 ? ($x0 + $x1) / 2 : min(max($x, $x0 + 4.0), $x1 - 4.0)}]
    set distance [expr {hypot($px - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $row_y]
    }
  }
  return [list $best $best_distance]
}

# Group centres: a grid at the pitch over the area that the registers span, each point that lies in the
# standard-cell area or within a quarter pitch of it moved onto the nearest row. Points inside macros are dropped.
proc spare_sites {pitch} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach inst [design_registers] {
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / $units}]
    lappend ys [expr {$y / $units}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
  set columns [expr {max(1, int(round($width / $pitch)))}]
  set lines [expr {max(1, int(round($height / $pitch)))}]
  set spans [row_spans]
  set sites {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
      set y [expr {$y0 + ($line + 0.5) * $height / $lines}]
      lassign [nearest_row_point $spans $x $y] point distance
      if {$point ne "" && $distance <= $pitch / 4.0} {
        lappend sites $point
      }
    }
  }
  return $sites
}

# A register's place in microns. Global placement may leave a register over a macro, from where legalization moves
# it to the nearest row, so such a register counts from that row.
proc register_point {inst} {
  global macro_boxes
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$inst getLocation] x y
  set x [expr {$x / $units}]
  set y [expr {$y / $units}]
  if {![info exists macro_boxes]} {
    set macro_boxes {}
    foreach macro [[ord::get_db_block] getInsts] {
      if {[[$macro getMaster] isBlock]} {
        set box [$macro getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
      }
    }
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [lindex [nearest_row_point [row_spans] $x $y] 0]
    }
  }
  return [list $x $y]
}

# Distance from a register to the nearest group centre
proc site_distance {sites inst} {
  lassign [register_point $inst] x y
  set nearest 1e9
  foreach site $sites {
    set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
  }
  return $nearest
}

proc design_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![is_spare $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Registers that the grid leaves beyond the reach, such as those in the top's channels, get a group on the row
# nearest the farthest of them, until none is left.
proc cover_registers {sites reach} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set spans [row_spans]
  set registers [design_registers]
  while 1 {
    set worst 0.0
    set worst_inst ""
    foreach inst $registers {
      set distance [site_distance $sites $inst]
      if {$distance > $worst} {
        set worst $distance
        set worst_inst $inst
      }
    }
    if {$worst <= $reach} {
      return $sites
    }
    lassign [register_point $worst_inst] x y
    lassign [nearest_row_point $spans $x $y] point distance
    if {$distance > $reach} {
      lassign [narrow_row_point $spans $x $y] point distance
    }
    if {$distance > $reach} {
      fail [format "register %s is %.1f um from the nearest row" [$worst_inst getName] $worst]
    }
    lappend sites $point
    puts [format "spares: a group beside %s, %.1f um from the grid" [$worst_inst getName] $worst]
  }
}

# A spare's inputs go to its group's low tie cell, and a flop's clock to the clock net.
proc tie_spare {inst clock} {
  set block [ord::get_db_block]
  regexp {^(spare_g[0-9]+_)} [$inst getName] -> prefix
  set tie [$block findNet "${prefix}tie_lo"]
  if {$tie eq "NULL"} {
    set tie [odb::dbNet_create $block "${prefix}tie_lo"]
  }
  set master [[$inst getMaster] getName]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[regexp {^SDFH} $master] && [[$term getMTerm] getName] eq "CLK"} {
      $term connect $clock
    } else {
      $term connect $tie
    }
  }
  if {[regexp {^TIELO} $master]} {
    [$inst findITerm L] connect $tie
  }
}

# Groups nearest to any of the registers, by their index in the list of sites
proc nearest_sites {sites registers} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set nearest {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set best 0
    set best_distance 1e9
    set index 0
    foreach site $sites {
      set distance [expr {hypot($x / $units - [lindex $site 0], $y / $units - [lindex $site 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best ni $nearest} {
      lappend nearest $best
    }
  }
  return [lsort -integer $nearest]
}

# Places the groups after global placement. The flop's clock joins the level's clock ahead of the tree, every
# other input goes to the group's low tie cell, and outputs stay open. Every cell but the flop is dont_touch, so
# that no repair removes or resizes it; a dont_touch flop would stop the tree builder. With a second clock, the
# groups nearest that clock's registers clock their flop on it.
proc place_spares {pitch clock_port {second_port ""}} {
  global spare_kinds build spare_reach
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clock [port_net $block $clock_port]
  set sites [cover_registers [spare_sites $pitch] $spare_reach]
  set second_groups {}
  if {$second_port ne ""} {
    set second_clock [port_net $block $second_port]
    set second_groups [nearest_sites $sites [flops_of_clock $second_port]]
  }
  set row_step [expr {int(round(0.270 * $units))}]
  set group 0
  foreach site $sites {
    lassign $site x y
    set prefix [format "spare_g%02d_" $group]
    set cells {}
    foreach {kind master_name} $spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no spare master $master_name"
      }
      lappend cells [odb::dbInst_create $block $master "$prefix$kind"]
    }

    # two rows, the first half of the list below the second
    set half [expr {([llength $cells] + 1) / 2}]
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
      set width 0
      foreach inst $part {
        incr width [[$inst getMaster] getWidth]
      }
      set cursor [expr {int($x * $units) - $width / 2}]
      foreach inst $part {
        $inst setLocation $cursor [expr {int($y * $units) - $row_step / 2 + $offset * $row_step}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
      }
    }

    set group_clock [expr {$group in $second_groups ? $second_clock : $clock}]
    foreach inst $cells {
      tie_spare $inst $group_clock
      if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    incr group
  }
  global_connect

  set count [expr {$group * [llength $spare_kinds] / 2}]
  set record [open $build/spares.txt w]
  puts $record "groups $group"
  puts $record "cells $count"
  puts $record "pitch $pitch"
  foreach index $second_groups {
    puts $record [format "flop spare_g%02d_flop %s" $index $second_port]
  }
  foreach site $sites {
    puts $record [format "site %.2f %.2f" {*}$site]
  }
  close $record
  puts "spares: $group groups of [expr {[llength $spare_kinds] / 2}] cells at a pitch of $pitch um, $count cells"
  if {[llength $second_groups]} {
    puts "spares: the flops of [llength $second_groups] groups nearest the registers of $second_port are clocked on it"
  }
  check_spare_reach $spare_reach
}

# group centres of a placement's record
proc read_spare_sites {file} {
  set sites {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^site (\S+) (\S+)$} $line -> x y]} {
      lappend sites [list $x $y]
    }
  }
  close $source
  if {![llength $sites]} {
    fail "no spare group in $file"
  }
  return $sites
}

# Every register lies within the reach of a group's centre.
proc check_spare_reach {reach} {
  global build
  set sites [read_spare_sites $build/spares.txt]
  set worst 0.0
  set worst_name ""
  foreach inst [design_registers] {
    set nearest [site_distance $sites $inst]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "spares: farthest register %.1f um from a group (%s)" $worst $worst_name]
  if {$worst > $reach} {
    fail [format "register %s is %.1f um from the nearest spare group, over %.0f um" $worst_name $worst $reach]
  }
}

# The stage checks count the spares against the placement's record.
proc check_spares {} {
  global build spare_kinds
  set source [open $build/spares.txt]
  set text [read $source]
  close $source
  if {![regexp -line {^cells ([0-9]+)$} $text -> expected]} {
    fail "no spare count in $build/spares.txt"
  }
  set found 0
  set tied 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      incr found
    }
  }
  if {$found != $expected} {
    fail "$found spare cells, not the $expected placed"
  }
  puts "spares: $found of $expected in place"
}
