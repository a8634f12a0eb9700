# pie_top routing demand at the shuffle's centre: a measurement, not a stage of the flow; it saves no database.
#
# From a saved stage (FLOW_STRIP_FROM, default cts) the global route of the grt stage's first route is run again
# with the same layers and adjustment, or (FLOW_STRIP_ROUTE=stored) the capacity and usage that the stage's last
# global route left in the database are read as they are. Written to FLOW_STRIP_OUT:
#   gcells.csv    layer, gcell indices and box (um), capacity and usage in tracks, for the centre column
#   segments.txt  the routes of every net, as the router writes them (fresh routes only)
#   macros.csv    the tiles and banks: instance, master, orientation and box (um)
#   pins.csv      every net's pins: net, signal type, instance, master, pin, direction, x, y (um)
#   summary.txt   the router's tightest area and the layer table, copied from this run's log by the script after

set ::clock_tree_built 1
set from [expr {[info exists ::env(FLOW_STRIP_FROM)] ? $::env(FLOW_STRIP_FROM) : "cts"}]
set route [expr {[info exists ::env(FLOW_STRIP_ROUTE)] ? $::env(FLOW_STRIP_ROUTE) : "fresh"}]
set out $::env(FLOW_STRIP_OUT)
file mkdir $out
load_stage $from

if {$route eq "fresh"} {
  # The router leaves nets with wires alone, so a fresh route of a routed database needs them taken off first. The
  # session saves nothing.
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "strip: wires taken off $unwired nets for a fresh route"
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
  set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment
  global_route -verbose
  write_global_route_segments $out/segments.txt
} elseif {$route ne "stored"} {
  fail "FLOW_STRIP_ROUTE is $route, not fresh or stored"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$from holds no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# The centre column: between the tile columns, with one gcell to spare on either side
set west_edge 1e9
set east_edge -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    if {$x0 < 10} {
      set west_edge [expr {min($west_edge, $x1)}]
    } else {
      set east_edge [expr {max($east_edge, $x0)}]
    }
  }
}
if {$west_edge > $east_edge} {
  fail "found no tile columns"
}

set csv [open $out/gcells.csv w]
puts $csv "layer,ix,iy,x0,y0,x1,y1,capacity,usage"
set rows 0
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  for {set ix 0} {$ix < [llength $xs] - 1} {incr ix} {
    set x0 [expr {[lindex $xs $ix] / double($units)}]
    set x1 [expr {[lindex $xs [expr {$ix + 1}]] / double($units)}]
    if {$x1 < $west_edge - 1.0 || $x0 > $east_edge + 1.0} {
      continue
    }
    for {set iy 0} {$iy < [llength $ys] - 1} {incr iy} {
      set y0 [expr {[lindex $ys $iy] / double($units)}]
      set y1 [expr {[lindex $ys [expr {$iy + 1}]] / double($units)}]
      puts $csv [format "%s,%d,%d,%.3f,%.3f,%.3f,%.3f,%g,%g" $name $ix $iy $x0 $y0 $x1 $y1 \
        [$grid getCapacity $layer $ix $iy] [$grid getUsage $layer $ix $iy]]
      incr rows
    }
  }
}
close $csv
if {!$rows} {
  fail "no gcell of the centre column was written"
}

set csv [open $out/macros.csv w]
puts $csv "instance,master,orientation,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $csv [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
}
close $csv

set csv [open $out/pins.csv w]
puts $csv "net,type,instance,master,pin,direction,x,y"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} {
      set x [expr {[lindex $found 1] / double($units)}]
      set y [expr {[lindex $found 2] / double($units)}]
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    puts $csv [format "%s,%s,%s,%s,%s,%s,%.3f,%.3f" $name $type [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [$iterm getIoType] $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $csv [format "%s,%s,PORT,PORT,%s,%s,%.3f,%.3f" $name $type [$bterm getName] [$bterm getIoType] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
}
close $csv
# The layout tool's closing checks time the design as its stage left it, by the placement's estimate.
estimate_parasitics -placement
puts [format "strip: %s (%s route) centre column %.2f to %.2f um, %d gcell rows written to %s" \
  $from $route $west_edge $east_edge $rows $out]
