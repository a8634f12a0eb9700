# pie_top ECO 2 on the ECO 1 top, in the metal layers only: the configuration-good status word carries the
# configuration that it accepts. Spare cells go into the status FIFO's write data, and only the nets whose pins
# change are routed again. No cell is added, removed, moved or resized, and fill stays.

set ::clock_tree_built 1
set start $::env(FLOW_RELEASE)
file copy -force $start/spares.txt $build/spares.txt
read_block_libraries
read_db $start/final.odb
read_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $eco2_layers -clock $clock_layers($level)
set_global_routing_layer_adjustment $eco2_layers $route_adjustment

source $flow_dir/eco_changes.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells_before [cell_state 1]
set wires_before [wire_state]
set pins_before [net_pins]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc net_driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}

proc input_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  lsort -unique $nets
}

# Status FIFO write data. Each entry's flop of a bit takes one gate that either keeps the entry or writes the
# input net that all eight entries share: the bit's write data, inverted where that gate inverts.
set fifo_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_packet\.u_status_fifo\.memory\[([0-9]+)\]\[([0-9]+)\]\$} [plain_name $inst] -> entry bit]} {
    dict lappend fifo_flops $bit $inst
  }
}

proc write_data {bit} {
  global fifo_flops
  set common {}
  set gates {}
  set kinds {}
  foreach flop [dict get $fifo_flops $bit] {
    set driver [net_driver_term [[$flop findITerm D] getNet]]
    if {$driver eq "NULL" || ![regexp {^(AOI|OAI|AO|OA)[0-9]+x} [[[$driver getInst] getMaster] getName] -> kind]} {
      fail "status FIFO flop [plain_name $flop] is not written through an AND-OR or OR-AND gate"
    }
    set gate [$driver getInst]
    lappend kinds [expr {$kind in {AOI OAI}}]
    lappend gates $gate
    set nets [input_nets $gate]
    if {[llength $gates] == 1} {
      set common $nets
    } else {
      set kept {}
      foreach net $common {
        if {$net in $nets} {
          lappend kept $net
        }
      }
      set common $kept
    }
  }
  if {[llength $gates] != 8 || [llength $common] != 1 || [llength [lsort -unique $kinds]] != 1} {
    fail "status FIFO bit $bit has [llength $gates] entries, [llength $common] shared write nets and mixed gates"
  }
  list [lindex $common 0] $gates [lindex $kinds 0]
}

# The est FIFO bits that a net's fan-in reaches, through at most a few gates
proc beat_bits {net depth} {
  set term [net_driver_term $net]
  if {$term eq "NULL"} {
    return {}
  }
  set inst [$term getInst]
  if {[regexp {^u_packet\.u_est_fifo\.memory\[[0-9]+\]\[([0-9]+)\]\$} [plain_name $inst] -> bit]} {
    return [list $bit]
  }
  if {$depth == 0 || [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    return {}
  }
  set bits {}
  foreach input [input_nets $inst] {
    lappend bits {*}[beat_bits $input [expr {$depth - 1}]]
  }
  lsort -unique -integer $bits
}

# A data bit's write net is driven by a product of sums (an OA gate). The header's tone reaches it through an input
# whose fan-in holds only the est FIFO's flops of that bit: the received beat's bit, inverted, since a sum term
# of the inverted data opens where the word takes the beat.
proc beat_net {bit data_net} {
  set gate [[net_driver_term $data_net] getInst]
  if {![regexp {^OA[0-9]+x} [[$gate getMaster] getName]]} {
    fail "write data bit $bit comes from [[$gate getMaster] getName], not an OA gate"
  }
  set found {}
  foreach input [input_nets $gate] {
    if {[beat_bits $input 6] eq [list $bit]} {
      lappend found $input
    }
  }
  if {[llength $found] != 1} {
    fail "write data bit $bit has [llength $found] inputs from the beat's bit alone"
  }
  lindex $found 0
}

proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The masks that a net's wire uses: metal layers of its segments, and via layers of its vias
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          lappend layers [$layer getName]
        }
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# Spare cells whose inputs all hang on their group's tie net are free.
proc is_free {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && ($net eq "NULL" || ![string match spare_g*_tie_lo [$net getName]])} {
      return 0
    }
    if {[$term isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kinds point} {
  global block
  lassign $point x y
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_(\w+)$} [$inst getName] -> kind] || $kind ni $kinds || ![is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare of kinds $kinds"
  }
  return $best
}

# A free spare of one of the kinds in the same group as another spare
proc group_spare {inst kinds} {
  global block
  regexp {^(spare_g[0-9]+_)} [$inst getName] -> prefix
  foreach kind $kinds {
    set spare [$block findInst $prefix$kind]
    if {$spare ne "NULL" && [is_free $spare]} {
      return $spare
    }
  }
  fail "group $prefix has no free spare of kinds $kinds"
}

# Connects a spare's inputs and gives its output a new net.
set used {}
proc use_spare {inst inputs output_name} {
  global block used
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect $net
  }
  set output [odb::dbNet_create $block $output_name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  $inst setDoNotTouch 1
  lappend used [$inst getName] [[$inst getMaster] getName]
  puts "eco2: [$inst getName] ([[$inst getMaster] getName]) drives $output_name"
  return $output
}

set data_nets {}
set data_gates {}
set data_inverted {}
foreach bit {0 1 2 3 4 5 28 29 30} {
  lassign [write_data $bit] net gates inverted
  dict set data_nets $bit $net
  dict set data_gates $bit $gates
  dict set data_inverted $bit $inverted
  puts "eco2: status data bit $bit is written from [$net getName][expr {$inverted ? ", inverted" : ""}]"
}

global_route -start_incremental

# A data bit's write net is an OA gate's product of sums, in which the beat's bit (inverted) shares a sum term
# with the tone words' select, inverted: that term opens and writes the beat where the select is low. The
# configuration-good word opens it too once the select net of bits 5:0 is also held low while the parser writes
# that word, which is exactly when the configuration registers load: select_n & !load = NOR(select, load).
proc tone_select {bit data_net beat_net} {
  set gate [[net_driver_term $data_net] getInst]
  set beat_pin ""
  foreach term [$gate getITerms] {
    if {[$term getNet] eq $beat_net} {
      set beat_pin [[$term getMTerm] getName]
    }
  }
  set group [string index $beat_pin 0]
  set others {}
  foreach term [$gate getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && [string index $pin 0] ne $group} {
      lappend others [$term getNet]
    }
  }
  set found {}
  foreach term [$gate getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && [string index $pin 0] eq $group && $pin ne $beat_pin && [$term getNet] ni $others} {
      lappend found $term
    }
  }
  if {[llength $found] != 1} {
    fail "write data bit $bit has [llength $found] select pins of its own beside the beat's bit"
  }
  lindex $found 0
}

# The configuration registers' load. Each register of the iterations field takes an AND-OR gate in which one
# product holds the beat's bit and the load, true. The load is followed back through inverters and buffers to the
# earliest net, and all four registers must reach the same one.
proc net_root {net} {
  set inverted 0
  while 1 {
    set driver [net_driver_term $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  list $net $inverted
}

proc config_load {} {
  global block
  set roots {}
  foreach bit {0 1 2 3} {
    set flop [$block findInst "u_packet.config_iterations_q\\\[$bit\\\]\$_DFFE_PP_"]
    if {$flop eq "NULL"} {
      fail "no register u_packet.config_iterations_q\[$bit\]"
    }
    set gate [[net_driver_term [[$flop findITerm D] getNet]] getInst]
    if {![regexp {^AO[0-9]+x} [[$gate getMaster] getName]]} {
      fail "config_iterations_q\[$bit\] loads through [[$gate getMaster] getName], not an AND-OR gate"
    }
    set group ""
    foreach term [$gate getITerms] {
      if {[$term isInputSignal] && [beat_bits [$term getNet] 6] eq [list $bit]} {
        set group [string index [[$term getMTerm] getName] 0]
        set beat_term $term
      }
    }
    set loads {}
    foreach term [$gate getITerms] {
      if {[$term isInputSignal] && $group ne "" && [string index [[$term getMTerm] getName] 0] eq $group &&
          $term ne $beat_term} {
        lappend loads [$term getNet]
      }
    }
    if {[llength $loads] != 1} {
      fail "config_iterations_q\[$bit\] has [llength $loads] nets beside the beat's bit"
    }
    lassign [net_root [lindex $loads 0]] root inverted
    lappend roots "[$root getName] $inverted"
    set load $root
    set load_inverted $inverted
  }
  if {[llength [lsort -unique $roots]] != 1} {
    fail "the iterations registers load from different nets: $roots"
  }
  list $load $load_inverted
}

set select_pins {}
set select_gates {}
foreach bit {0 1 2 3 4 5} {
  if {![dict get $data_inverted $bit]} {
    fail "write data bit $bit is not inverted, which this change does not handle"
  }
  set data [dict get $data_nets $bit]
  set beat_n [beat_net $bit $data]
  set pin [tone_select $bit $data $beat_n]
  puts "eco2: bit $bit takes the beat's bit from [$beat_n getName] where [[$pin getNet] getName] is low"
  lappend select_pins $pin
  lappend select_gates [$pin getInst]

}
set selects [lsort -unique [lmap pin $select_pins { $pin getNet }]]
if {[llength $selects] != 1} {
  fail "bits 5:0 take [llength $selects] tone select nets"
}
set select_n [lindex $selects 0]
set point [center $select_gates]
lassign [config_load] load load_inverted
puts "eco2: the configuration registers load on [$load getName][expr {$load_inverted ? ", inverted" : ""}]"

# The load is an AND3 of three nets, two of them late: select_n & !(a & b & c) is built as
# select_n & (!a | NAND(b, c)), from one inverter, one NAND and the group's OA21, so that the late inputs pass two
# fast gates and no AND.
if {$load_inverted} {
  fail "the configuration registers load from an inverted net, which this change does not handle"
}
set and [[net_driver_term $load] getInst]
if {![regexp {^AND3x} [[$and getMaster] getName]]} {
  fail "the configuration load comes from [[$and getMaster] getName], not an AND3"
}
lassign [lmap pin {A B C} { [$and findITerm $pin] getNet }] load_a load_b load_c
set oa [nearest_spare {oa} $point]
set not_a [use_spare [group_spare $oa {inv4 inv2}] [list A $load_a] eco2_config_load_a_n]
set not_bc [use_spare [group_spare $oa {nand0 nand1}] [list A $load_b B $load_c] eco2_config_load_bc_n]
set new_select [use_spare $oa [list A1 $not_a A2 $not_bc B $select_n] eco2_tone_or_config_select_n]
foreach pin $select_pins {
  $pin disconnect
  $pin connect $new_select
}

# Only the nets whose pins changed lose their wires and are routed again.
set changed {}
set masks_before {}
set pins_after [net_pins]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    dict set masks_before $name [wire_layers $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
puts "eco2: [llength $changed] nets changed: $changed"
end_incremental_route $build/eco2.congestion.rpt

# The router moves sound wires to make way, whatever their net's settings. So for the route every other net with
# wire near the change is held as special wiring, shape for shape, and its own wire is set aside and put back.
set window {}
foreach name $changed {
  foreach term [[$block findNet $name] getITerms] {
    lassign [$term getAvgXY] found x y
    lappend window $x $y
  }
}
set xs [lmap {x y} $window { set x }]
set ys [lmap {x y} $window { set y }]
set reach [expr {int(10.0 * $units)}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
lassign $window window_x0 window_y0 window_x1 window_y1

set held {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $via_x $via_y NONE
    } else {
      set rect [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "eco2: [expr {[llength $held] / 2}] nets near the change held for the route"

detailed_route -output_drc $build/eco2.drc.rpt -droute_end_iter 64 -verbose 1

foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
write_def $build/eco2_routed.def

# The change is in the metal alone: every cell, fill included, stays as it was, and no wire but the changed nets'
# moves.
lassign [report_changes $cells_before $wires_before $build/eco2.changes.rpt eco2 1] added removed moved resized rerouted
set report [open $build/eco2.changes.rpt a]
foreach {name master} $used {
  puts $report "spare $name $master"
}
set masks {}
foreach name $changed {
  set after [wire_layers [$block findNet $name]]
  puts $report "changed $name [dict get $masks_before $name] -> $after"
  lappend masks {*}[dict get $masks_before $name] {*}$after
}
set masks [lsort -dictionary -unique $masks]
puts $report "masks $masks"
close $report
puts "eco2: the changed nets' wires lie on $masks"
if {[llength $added] + [llength $removed] + [llength $moved] + [llength $resized]} {
  fail "the change touched cells: [llength $added] added, [llength $removed] removed, [llength $moved] moved,\
    [llength $resized] resized"
}
set others {}
foreach name $rerouted {
  if {$name ni $changed} {
    lappend others $name
  }
}
if {[llength $others]} {
  fail "the router moved the wires of [llength $others] unchanged nets: [lrange $others 0 19]"
}

# Routed parasitics of the change. Repairs could only use spares, so the stage stops where the change misses a
# margin instead.
extract_wires route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts [format "eco2: routed setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations" $setup $hold $limits]
write_db $build/eco2_routed.odb
report_checks -path_delay max -format full_clock -digits 1 > $build/eco2_routed.rpt
report_checks -path_delay min -format full_clock -digits 1 >> $build/eco2_routed.rpt
if {$setup < $setup_margin || $hold < $routed_hold_margin || $limits} {
  fail [format "the change leaves setup %.1f ps (margin %s), hold %.1f ps (margin %s) and %d limit violations" \
    $setup $setup_margin $hold $routed_hold_margin $limits]
}

save_stage eco
check_stage eco
report_stage eco
