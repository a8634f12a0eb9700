# pie_tile: design, libraries and constraints

set scan_chains 4
set utilization 0.60

# The tile keeps release 1.3's core, 242 rows of 1,208 sites (65.232 x 65.34 um), so that its outline stays
# 67.392 x 67.5 um and both tops keep their floorplans. The recovered tile's cells would size a smaller one.
set core_rows_sites {242 1208}
set core_margin 1.08
set tap_distance 25

# A 4 x 4 grid of spare groups, so that every register is within 12 um of one
set spare_pitch 16.5

# clock tree and repair
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 20

# Most of the tile's clock power is in the part of the tree that toggles on every cycle. Leaves of at most 24
# sinks within 30 um, aimed at a 60 ps edge at the slow corner (about 45 ps at typical), take that part from 135
# buffers to 63, because the gated entries' branches are then balanced with fewer delay buffers.
set clock_slew_limit 60
set clock_cluster_size 24
set clock_cluster_diameter 30

# The top's tree reaches the tile's clock pin with this edge.
set clock_pin_slew 45
set setup_margin 10
set hold_margin 5

# Sign-off's extraction read hold up to 3.24 ps below the flow's at endpoints within 15 ps of slack, over the
# final layouts of releases 1.1 and 1.2 (tile and ECO top). The repairs on routed wires keep 9 ps, so that an
# endpoint at the margin keeps sign-off's 5 ps with that gap.
set routed_hold_margin 9

# routing
set route_adjustment 0.25

# Every signal pin is on the east edge. Bits of one significance of the broadcast, column and result words sit
# together so that the shuffle's bit slices line up with them, the low entry below, the high entry above, and
# control, scan and the clock in the middle.
proc east_pin_order {} {
  set order {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend order "bc_data\[$bit\]" "col_data\[$bit\]" "res_data\[$bit\]"
  }
  lappend order rst_n tile_index\[0\] tile_index\[1\] tile_index\[2\]
  lappend order ctl_valid ctl_half ctl_conj ctl_swap ctl_capture ctl_transform ctl_pass
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend order "ctl_k\[$bit\]" "ctl_row\[$bit\]"
  }
  lappend order clk scan_en
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend order "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend order col_valid col_transposed
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend order "col_row\[$bit\]"
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend order "col_pair\[$bit\]"
  }
  for {set bit 32} {$bit < 64} {incr bit} {
    lappend order "bc_data\[$bit\]" "col_data\[$bit\]" "res_data\[$bit\]"
  }
  return $order
}

proc load_netlist {} {
  global level dont_use_cells
  read_lefs
  read_libraries
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
  read_constraints
  set_wire_values
  set_dont_use $dont_use_cells
  layout_settings
}

proc load_stage {stage {corners {slow fast}}} {
  global build dont_use_cells
  read_libraries {} $corners
  read_db $build/$stage.odb
  read_constraints
  set_wire_values
  set_dont_use $dont_use_cells
  layout_settings
}
