# pie_top ECO on the routed database, between routing and the final database

set ::clock_tree_built 1
load_stage route
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment
set routed_hold_margin $eco_hold_margin

# A level may ask for the edges to keep a margin under their limits (percent), where sign-off's extraction reads
# long nets slower than the flow's. The repair then runs on the routed wires even when the flow sees no violation.
if {[info exists eco_slew_margin]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
  }
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  # The constraints hold scan_en low, which leaves its tree without edges to repair; sign-off times it in shift.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $routed_hold_margin {*}[step_options hold_repair]
  detailed_placement
  set after [net_pins]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  end_incremental_route $build/eco.congestion.rpt
  detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 0
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set report [open $build/eco.changes.rpt w]
  puts $report "eco: edges kept $eco_slew_margin% under their limits; $changed nets changed and were routed again"
  close $report
} else {
  eco_stage
}
save_stage eco
check_stage eco
report_stage eco
