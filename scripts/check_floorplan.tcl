# Holds a placed level and the flow's settings to the floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (pie_tile or pie_top), BUILD and FLOW_HOME set.
# CHECK_LAYOUT names the level's layout folder (BUILD/CHECK_LEVEL), such as a speed grade's BUILD/pie_tile_1250, and
# CHECK_TILE_LAYOUT the folder of the tile whose LEF the top reads (BUILD/pie_tile). The limits are those of the
# layout folder's name (signoff/NAME.limits.toml) unless CHECK_LIMITS names a file, and the settings of a folder of
# flow/ by that name follow the level's, as in the layout flow.

set failures 0
# Spare flops (the plan, section Spare cells) stay off the chains.
proc is_spare_flop {inst} {
  regexp {^spare_g[0-9]+_} [$inst getName]
}

proc failed {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc passed {message} {
  puts "pass $message"
}
proc stop {message} {
  puts "FAIL $message"
  puts "check_floorplan: could not run"
  exit 1
}
proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

foreach name {CHECK_LEVEL BUILD FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set layout [setting CHECK_LAYOUT $build/$level]
set tile_layout [setting CHECK_TILE_LAYOUT $build/pie_tile]
set layout_name [file tail [file normalize $layout]]

# targets of the specification: the level's locked routing layers
proc read_limit {file key} {
  set text [read [open [need_file $file]]]
  if {![regexp "\n$key *= *\"(M\[0-9\])\"" $text -> value]} {
    stop "$file has no $key"
  }
  return $value
}
set limits [setting CHECK_LIMITS signoff/$layout_name.limits.toml]
set top_layer [read_limit $limits top_layer]
set top_supply_layer [read_limit $limits top_supply_layer]
set scan_limit 1000

# the flow's settings, as the layout scripts use them
set flow_dir flow
set settings [list flow/$level/setup.tcl]
if {$layout_name ne $level && [file exists flow/$layout_name/setup.tcl]} {
  lappend settings flow/$layout_name/setup.tcl
}
foreach file $settings {
  if {[catch {source [need_file $file]} message]} {
    stop "can't read $file: $message"
  }
}
set common [read [open [need_file flow/common.tcl]]]
if {![regexp "set signal_layers\\($level\\) M(\[0-9\])-M(\[0-9\])" $common -> low high]} {
  stop "flow/common.tcl sets no signal layers for $level"
}
proc layer_number {name} {
  string range $name 1 end
}

# layout
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
if {$level eq "pie_top"} {
  read_lef [need_file $platform/lef/fakeram_256x64.lef]
  read_lef [need_file $tile_layout/pie_tile.lef]
}
if {[catch {read_def [need_file $layout/place.def]} message]} {
  stop "can't read $layout/place.def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "$layout/place.def holds no design"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
puts [format "%s: die %.2f x %.2f um" $layout_name $die_width $die_height]

proc microns {value} {
  global units
  expr {$value / double($units)}
}

# routing layers
if {$high > [layer_number $top_layer]} {
  failed "the flow routes signals up to M$high, above $top_layer"
} else {
  passed "signal layers M$low-M$high within $top_layer"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne [list $top_supply_layer]} {
  failed "supply pins on {$supply_layers}, not $top_supply_layer"
} else {
  passed "supply pins on $top_supply_layer"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        failed "pin [$port getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# taps: every cell within 30 um of a tap in its row
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [$box yMin]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match TAPCELL* [$master getName]]} {
    dict lappend taps $key $x
  } else {
    lappend cells [list $key $x [$inst getName]]
  }
}
set far 0
foreach cell $cells {
  lassign $cell key x name
  set nearest 1e12
  if {[dict exists $taps $key]} {
    foreach tap [dict get $taps $key] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  if {[microns $nearest] > 30.0} {
    incr far
  }
}
if {$far} {
  failed "$far cells are more than 30 um from a tap in their row"
} else {
  passed "[llength $cells] cells within 30 um of a tap"
}

# The next stop of a chain from a net: the flop whose SI pin it reaches, through the buffers and inverters
# that repair puts on long nets, or the scan_out port.
proc next_on_chain {net out} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$out in [$net getBTerms]} {
        return port
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not $further NULL]
  }
  return ""
}

# Scan chains from each scan_in port to its scan_out port. Returns the flops in order.
proc walk_chain {chain} {
  global block scan_limit
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    failed "scan chain $chain has no ports or drives nothing"
    return {}
  }
  set net [$port getNet]
  set flops {}
  while 1 {
    set next [next_on_chain $net $out]
    if {$next eq "port"} {
      return $flops
    }
    if {$next eq "" || [llength $flops] > $scan_limit} {
      failed "scan chain $chain breaks or runs past $scan_limit flops after [llength $flops]"
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      failed "scan chain $chain breaks after [llength $flops] flops"
      return $flops
    }
  }
}

# The clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {term} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set term [$driver findITerm A]
    if {$term eq "NULL"} {
      set term [$driver findITerm CLK]
    }
    if {$term eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc check_chains {chains} {
  global scan_limit
  set walked {}
  foreach chain $chains {
    set flops [walk_chain $chain]
    dict set walked $chain $flops
    if {[llength $flops] && [llength $flops] <= $scan_limit} {
      passed "scan chain $chain: [llength $flops] flops"
    }
  }
  return $walked
}

proc chained_flops {walked} {
  set chained {}
  foreach flops [dict values $walked] {
    foreach flop $flops {
      dict incr chained [$flop getName]
    }
  }
  return $chained
}

if {$level eq "pie_tile"} {
  # near-square outline at the starting utilization
  set ratio [expr {$die_height / $die_width}]
  if {abs($ratio - 1.0) > 0.05} {
    failed [format "outline %.3f high for 1 wide, not near-square" $ratio]
  } else {
    passed [format "outline %.3f high for 1 wide" $ratio]
  }
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set used [expr {$cell_area / $core_area}]
  if {$utilization != 0.60} {
    failed "the flow starts at $utilization utilization, not 0.60"
  }
  if {$used < 0.57 || $used > 0.70} {
    failed [format "utilization %.1f%% after placement is far from the 60%% start" [expr {100 * $used}]]
  } else {
    passed [format "utilization %.1f%% after placement, from a 60%% start" [expr {100 * $used}]]
  }

  # every signal pin on the east edge, in the flow's order from south to north
  set order [east_pin_order]
  set previous -1
  set misplaced 0
  foreach name $order {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      failed "pin order names $name, which the tile lacks"
      continue
    }
    set box [$port getBBox]
    if {[$box xMax] != [$die xMax]} {
      failed "pin $name is not on the east edge"
      incr misplaced
    }
    if {[$box yMin] <= $previous} {
      failed "pin $name is out of order"
      incr misplaced
    }
    set previous [$box yMin]
  }
  set signal_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$signal_ports != [llength $order]} {
    failed "$signal_ports signal pins, [llength $order] in the order"
  } elseif {!$misplaced} {
    passed "$signal_ports signal pins on the east edge in order"
  }

  set chained [chained_flops [check_chains {0 1 2 3}]]
  set flops 0
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[is_spare_flop $inst]} {
        incr spares
        if {[dict exists $chained [$inst getName]]} {
          failed "spare flop [$inst getName] is on a chain"
        }
        continue
      }
      incr flops
      if {![dict exists $chained [$inst getName]] || [dict get $chained [$inst getName]] != 1} {
        failed "flop [$inst getName] is on no chain or on several"
      }
    }
  }
  passed "$flops scan flops on one chain each, $spares spare flops on none"
} else {
  # outline about 3 high for 2 wide
  set ratio [expr {$die_height / $die_width}]
  if {$ratio < 1.4 || $ratio > 1.6} {
    failed [format "outline %.3f high for 1 wide, not about 1.5" $ratio]
  } else {
    passed [format "outline %.3f high for 1 wide" $ratio]
  }

  # tiles: four a side, west ones as drawn, east ones mirrored, channels of 12 um at most
  set center [expr {([$die xMin] + [$die xMax]) / 2}]
  set columns {west {} east {}}
  set banks {west {} east {}}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $center ? "west" : "east"}]
    if {$master eq "pie_tile"} {
      dict lappend columns $side [list [microns [$box yMin]] [microns [$box yMax]] [$inst getName] [$inst getOrient]]
    } elseif {$master eq "fakeram_256x64"} {
      dict lappend banks $side [list [$inst getName] [$inst getOrient] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  foreach side {west east} orient {R0 MY} {
    set tiles [lsort -real -index 0 [dict get $columns $side]]
    if {[llength $tiles] != 4} {
      failed "[llength $tiles] tiles on the $side side"
      continue
    }
    set previous ""
    foreach tile $tiles {
      lassign $tile bottom top name orientation
      if {$orientation ne $orient} {
        failed "$name is $orientation, not $orient"
      }
      if {$previous ne "" && $bottom - $previous > 12.0} {
        failed [format "channel of %.2f um below %s" [expr {$bottom - $previous}] $name]
      }
      set previous $top
    }
    passed "tiles on the $side side: [lmap tile $tiles {lindex $tile 2}]"
  }

  # banks: set A west and mirrored, set B east as drawn, so that every bank's pins face the center
  foreach side {west east} orient {MY R0} pattern {{u_bank[0-3]*} {u_bank[4-7]*}} {
    set column [dict get $banks $side]
    if {[llength $column] != 4} {
      failed "[llength $column] banks on the $side side"
    }
    foreach bank $column {
      lassign $bank name orientation
      if {![string match $pattern $name] || $orientation ne $orient} {
        failed "$name is $orientation on the $side side"
      }
    }
  }
  passed "banks by set and orientation"

  # the stack: rows bank_spacing apart, opened by bank_middle_gap between its halves, and centred in height
  set row_height 0.270
  set opening [expr {ceil($bank_middle_gap / $row_height) * $row_height}]
  set stack_failures $failures
  foreach side {west east} {
    set rows [lsort -real -index 2 [dict get $banks $side]]
    if {[llength $rows] != 4} {
      continue
    }
    set gaps {}
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
      lappend gaps [expr {[lindex $upper 2] - [lindex $lower 3]}]
    }
    set expected [list $bank_spacing [expr {$bank_spacing + $opening}] $bank_spacing]
    foreach gap $gaps want $expected {
      if {abs($gap - $want) > 0.02} {
        failed [format "banks on the $side side stand %s um apart, not %s" \
          [join [lmap g $gaps {format %.2f $g}] ", "] [join [lmap w $expected {format %.2f $w}] ", "]]
        break
      }
    }
    set low [lindex $rows 0 2]
    set high [lindex $rows end 3]
    set margin [expr {abs(($low - [microns [$die yMin]]) - ([microns [$die yMax]] - $high))}]
    if {$margin > 2 * $row_height} {
      failed [format "the $side bank stack (%.2f to %.2f um) is off the die's middle by %.2f um" $low $high \
        [expr {$margin / 2}]]
    }
  }
  if {$failures == $stack_failures} {
    passed [format "bank stack: rows %.2f um apart, opened by %.2f um at its middle" $bank_spacing $opening]
  }

  # keep-outs: no standard cell within a micron of a macro
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set margin [expr {$units * 1.0}]
  set close 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMax] > [$macro xMin] - $margin && [$box xMin] < [$macro xMax] + $margin
          && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
        incr close
      }
    }
  }
  if {$close} {
    failed "$close cells stand within 1 um of a macro"
  } else {
    passed "no cell within 1 um of a macro's side"
  }

  # pin sides: coefficient port, clk and rst_n north; the rest south
  set wrong 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set box [$port getBBox]
    set north [regexp {^(coef_|clk$|rst_n$)} $name]
    if {$north && [$box yMax] != [$die yMax] || !$north && [$box yMin] != [$die yMin]} {
      failed "pin $name is on the wrong edge"
      incr wrong
    }
  }
  if {!$wrong} {
    passed "port pins on their edges"
  }

  # pins in the flow's written order from west to east on each edge
  set ordered 0
  set misplaced 0
  foreach {edge order} [list north [north_pin_order] south [south_pin_order]] {
    set previous -1
    foreach name $order {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        failed "pin order names $name, which the top lacks"
        incr misplaced
        continue
      }
      set box [$port getBBox]
      if {[$box xMin] <= $previous} {
        failed "pin $name is out of order on the $edge edge"
        incr misplaced
      }
      set previous [$box xMin]
      incr ordered
    }
  }
  set signal_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$signal_ports != $ordered} {
    failed "$signal_ports signal pins, $ordered in the order"
  } elseif {!$misplaced} {
    passed "$signal_ports signal pins in order on the north and south edges"
  }

  # top chains: four on clk, one on fab_clk, none ending on a synchronizer's first stage
  set walked [check_chains {32 33 34 35 36}]
  set chained [chained_flops $walked]
  foreach chain {32 33 34 35 36} {
    set flops [dict get $walked $chain]
    set clock [expr {$chain == 36 ? "fab_clk" : "clk"}]
    foreach flop $flops {
      if {[clock_source [$flop findITerm CLK]] ne $clock} {
        failed "[$flop getName] on chain $chain is not clocked by $clock"
      }
    }
    if {[llength $flops] && [is_first_stage [lindex $flops end]]} {
      failed "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
  }
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_spare_flop $inst]} {
      incr spares
      if {[dict exists $chained [$inst getName]]} {
        failed "spare flop [$inst getName] is on a chain"
      }
    } elseif {![dict exists $chained [$inst getName]]} {
      failed "flop [$inst getName] is on no chain"
    }
  }
  passed "$spares spare flops on no chain"
}

if {$failures} {
  puts "check_floorplan $layout_name: $failures failures"
  exit 1
}
puts "check_floorplan $layout_name: pass"
