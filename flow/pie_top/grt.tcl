# pie_top global route, with setup and hold repaired again on its wires

set ::clock_tree_built 1
load_stage cts
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment

file delete -force $build/grt.congestion.rpt
global_route -verbose -congestion_report_file $build/grt.congestion.rpt
estimate_parasitics -global_routing
report_corners grt_first

repair_design
repair_timing -setup -setup_margin $setup_margin {*}[step_options setup_repair]
repair_timing -hold -hold_margin $routed_hold_margin {*}[step_options hold_repair]
global_route -start_incremental
detailed_placement
end_incremental_route $build/grt.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
check_stage grt
report_stage grt
report_corners grt
save_stage grt
