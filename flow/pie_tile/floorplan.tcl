# pie_tile floorplan: near-square core from the synthesized area, pins on the east edge

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Size the core from the synthesized cells, counting each flop as its scan twin, which replaces it below.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set side [expr {sqrt($cell_area / $utilization)}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($side / $site_width))}]

# A level that keeps an earlier release's outline names that core.
if {[info exists core_rows_sites]} {
  lassign $core_rows_sites rows sites
}
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
snap_tracks
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um" $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Pins on M4 at the east edge, evenly spread over the core height in the order above.
set die [$block getDieArea]
set east [expr {[$die xMax] / 1000.0}]
set bottom [expr {[$die yMin] / 1000.0 + $core_margin}]
set height [expr {$rows * $row_height}]
set pins [east_pin_order]
set step [expr {$height / [llength $pins]}]
set index 0
foreach pin $pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    fail "pin order names $pin, which the netlist lacks"
  }
  set track [expr {round(($bottom + ($index + 0.5) * $step - 0.012) / 0.048)}]
  place_pin -pin_name $pin -layer M4 -location [list $east [expr {0.012 + $track * 0.048}]] -force_to_die_boundary
  incr index
}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$port getName] has no place in the pin order"
  }
}

source $flow_dir/$level/pdn.tcl
swap_scan_flops scan_en
global_connect
save_stage floorplan
