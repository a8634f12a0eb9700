# pie_top: design, libraries, blocks and constraints

set tile_master pie_tile
set tile_build [file dirname $build]/pie_tile
set core_margin 2.16
set tile_channel 10.8
set bank_gap 4.32
set bank_spacing 2.16
set aspect 1.5
set tap_distance 25

# Spare groups on a grid over the center column and the channels. A metal-only fix in the fabric domain needs a
# flop there, so the groups nearest its registers clock their flop on fab_clk.
set spare_pitch 35.0
set spare_fabric_clock fab_clk

# placement: the bins' target density, and the routing estimate that routability-driven placement holds crowded
# gcells to. With the read-select tree and the opened bank stack, these keep the router's tightest area in the
# strip between the bank columns under what detailed routing can fill at every seed tried (the plan, section
# Routing margin at the shuffle's centre).
set placement_density 0.45
set routability_target 0.75
set placement_seed 1
if {[info exists ::env(FLOW_PLACEMENT_SEED)]} {
  set placement_seed $::env(FLOW_PLACEMENT_SEED)
}
set core_chains {32 33 34 35}
set fabric_chain 36

# clock tree and repair
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set bank_clock_lead 3
set early_inputs coef_*
set early_clock_lead 2
set clock_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tile_lag_limit 5
set clock_skew_limit 25
set clock_slew_limit 45
set setup_margin 10
set hold_margin 5

# Hold repair after global routing keeps 9 ps, release 1.3's margin on routed wires.
set routed_hold_margin 9

# The ECO stage times the routed wires on OpenROAD's extraction, as sign-off does. It keeps sign-off's 5 ps plus
# the worst flow-to-sign-off gap over endpoints within 15 ps of slack, rounded up. On the recovered tiles the
# 1.125 GHz top's gap is 4.22 ps (a scan input of the tiles' reset registers), so it keeps 10 ps; the 1.25 GHz top
# keeps its own 7 ps (runs/33-tops-2.1.rst).
set eco_hold_margin 10

# routing
set route_adjustment 0.25

# Result words pair tile 2p with tile 2p + 1, so each pair shares a height across the center column: even
# tiles on the west, odd tiles mirrored on the east, tile 0 at the north.
# Columns list tile and bank numbers from the north down.
set tile_columns {west {0 2 4 6} east {1 3 5 7}}
set bank_columns {west {0 1 2 3} east {4 5 6 7}}

# The stack opens by 40.5 um between its halves, so the traffic that crosses the middle of the strip between the
# bank columns has the whole centre column's width there.
set bank_middle_gap 40.5

# Pin order from west to east. North: the read beat, the request, the clock and reset, and the write beat. Bits
# j and 64 + j of a beat share a word bit behind the beat registers, so they sit side by side. South: the west
# tiles' chains, the top's core chains and scan_en, the estimate stream, the fabric clock and reset, the status
# stream, the fabric chain and the east tiles' chains, each tile's chains in order from the north.
proc beat_pins {bus} {
  set pins {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins "$bus\[$bit\]" "$bus\[[expr {$bit + 64}]\]"
  }
  return $pins
}

proc north_pin_order {} {
  set order [list coef_rd_valid coef_rd_ready {*}[beat_pins coef_rd_data]]
  lappend order coef_req_valid coef_req_ready coef_req_op\[0\] coef_req_op\[1\]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend order "coef_req_tone\[$bit\]"
  }
  lappend order clk rst_n coef_wr_valid coef_wr_ready {*}[beat_pins coef_wr_data]
  return $order
}

proc chain_pins {chains} {
  set pins {}
  foreach chain $chains {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

proc tile_chain_pins {column} {
  global tile_columns
  set pins {}
  foreach tile [dict get $tile_columns $column] {
    set first [expr {4 * $tile}]
    lappend pins {*}[chain_pins [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]]]
  }
  return $pins
}

proc south_pin_order {} {
  global core_chains fabric_chain
  set order [tile_chain_pins west]
  lappend order {*}[chain_pins $core_chains] scan_en est_valid est_ready
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend order "est_data\[$bit\]"
  }
  lappend order fab_clk fab_rst_n sts_valid sts_ready
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend order "sts_data\[$bit\]"
  }
  lappend order {*}[chain_pins [list $fabric_chain]] {*}[tile_chain_pins east]
  return $order
}

proc load_netlist {} {
  global level dont_use_cells tile_build tile_master bank_lef bank_lib
  read_lefs [list $bank_lef $tile_build/$tile_master.lef]
  read_block_libraries
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
  read_constraints
  set_wire_values
  set_dont_use $dont_use_cells
  layout_settings
}

proc load_stage {stage {corners {slow fast}}} {
  global build dont_use_cells
  read_block_libraries $corners
  read_db $build/$stage.odb
  read_constraints
  set_wire_values
  set_dont_use $dont_use_cells
  layout_settings
}

# The banks have one typical view, read at every corner. The timer refuses a library name twice, so each corner
# but the first reads a copy under another name. The tile has a view for each corner.
proc read_block_libraries {{corners {slow fast}}} {
  global tile_build tile_master bank_lib bank_master build
  set source [open $bank_lib]
  set text [read $source]
  close $source
  define_corners {*}$corners
  foreach corner $corners {
    set bank $bank_lib
    if {$corner ne [lindex $corners 0]} {
      regsub "library *\\( *$bank_master *\\)" $text "library (${bank_master}_$corner)" copy_text
      set bank $build/${bank_master}_$corner.lib
      set copy [open $bank w]
      puts -nonewline $copy $copy_text
      close $copy
    }
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [concat [corner_libs $code] [list $bank $tile_build/${tile_master}_$corner.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Flops by clock domain, found through the constraints' clocks
proc flops_of_clock {clock} {
  set names {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    lappend names [get_full_name $cell]
  }
  set block [ord::get_db_block]
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [regexp {^SDFH} [[$inst getMaster] getName]] && ![is_spare $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The first stage of every synchronizer (pie_sync's first_stage, pie_reset_sync's stages[0]), which no chain
# may end on
proc is_first_stage {inst} {
  regexp {\.first_stage(\[[0-9]+\])?\$|_reset\w*\.stages\[0\]\$} [$inst getName]
}

# Routed parasitics by OpenROAD's extractor, as sign-off reads them
source [file dirname [info script]]/extraction.tcl
