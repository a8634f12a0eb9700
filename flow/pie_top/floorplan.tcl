# pie_top floorplan: tiles in a column on each side, banks and shuffle in the center column

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Instances by query: the tiles by their master, the banks by the bank macro
set tile [$db findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($units)}]
set tile_height [expr {[$tile getHeight] / double($units)}]
set bank [$db findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($units)}]
set bank_height [expr {[$bank getHeight] / double($units)}]
set tiles {}
set banks {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $tile_master && [regexp {u_tile([0-9]+)} [$inst getName] -> number]} {
    dict set tiles $number $inst
  } elseif {$name eq $bank_master && [regexp {u_bank([0-9]+)} [$inst getName] -> number]} {
    dict set banks $number $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $banks] != 8} {
  fail "found [dict size $tiles] tiles and [dict size $banks] banks, not 8 and 8"
}

# The core is as tall as four tiles and three channels, and 1.5 times as tall as it is wide.
proc snap {value step} {
  expr {ceil($value / $step) * $step}
}
# One spare row keeps the northern tiles inside the core after they snap to the pin grid.
set core_height [snap [expr {4 * $tile_height + 3 * $tile_channel + $row_height}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [snap [expr {$die_height / $aspect}] $site_width]
set center_west [expr {$core_margin + $tile_width}]
set center_east [expr {$die_width - $core_margin - $tile_width}]
set center_width [expr {$center_east - $center_west}]
if {$center_width < 2 * ($bank_width + $bank_gap) + 10.0} {
  fail "center column of $center_width um leaves no room between the banks"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
puts [format "floorplan: die %.2f x %.2f um, center column %.2f um" $die_width $die_height $center_width]

# Tiles from the north down, west ones as drawn and east ones mirrored so that their pins face the center.
proc place_column {insts numbers x orientation bottom height step {middle_gap 0}} {
  set y $bottom
  set placed 0
  foreach number [lreverse $numbers] {
    place_macro -macro_name [[dict get $insts $number] getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $height + $step}]
    incr placed
    if {$placed == [llength $numbers] / 2} {
      set y [expr {$y + $middle_gap}]
    }
  }
}
place_column $tiles [dict get $tile_columns west] $core_margin R0 $core_margin $tile_height $tile_channel
place_column $tiles [dict get $tile_columns east] $center_east MY $core_margin $tile_height $tile_channel

# Banks in two columns of four, centered in height: set A on the west mirrored so that its pins face east,
# set B on the east as drawn with its pins facing west, and the shuffle between them.
# bank_middle_gap opens the stack between its two halves.
set middle_gap [snap $bank_middle_gap $row_height]
set stack [expr {4 * $bank_height + 3 * $bank_spacing + $middle_gap}]
set bank_bottom [snap [expr {($die_height - $stack) / 2}] $row_height]
place_column $banks [dict get $bank_columns west] [expr {$center_west + $bank_gap}] MY $bank_bottom $bank_height \
  $bank_spacing $middle_gap
place_column $banks [dict get $bank_columns east] [expr {$center_east - $bank_gap - $bank_width}] R0 $bank_bottom \
  $bank_height $bank_spacing $middle_gap
foreach inst [concat [dict values $tiles] [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

# Rows stop short of the macros, and gaps between stacked banks get none.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y [expr {$bank_spacing / 2 + 0.27}]

# Pins in the written order across the center column: the coefficient port, clk and rst_n on the north edge,
# the rest on the south edge. Neighbours alternate between M5 and M7, each on its own track grid.
set tracks {M5 {0.012 0.048} M7 {0.016 0.064}}
proc place_edge {pins y} {
  global center_west center_east tracks block
  set west [expr {$center_west + 1}]
  set step [expr {($center_east - 1 - $west) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      fail "pin order names $pin, which the netlist lacks"
    }
    set layer [lindex [dict keys $tracks] [expr {$index % 2}]]
    lassign [dict get $tracks $layer] offset pitch
    set x [expr {$offset + round(($west + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
place_edge [north_pin_order] $die_height
place_edge [south_pin_order] 0
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$port getName] has no place in the pin order"
  }
}

source $flow_dir/$level/pdn.tcl
swap_scan_flops scan_en
global_connect
save_stage floorplan
