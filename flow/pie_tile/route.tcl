# pie_tile fill, detailed route and antenna check

set ::clock_tree_built 1
load_stage grt
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment

# Fillers go in ahead of the router, which then sees the decap cells' M1.
filler_placement $filler_cells
global_connect
check_placement -verbose

# The router follows the guides of the global route, which the database keeps.
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route.antenna.rpt
save_stage route

# Extraction drops the router's patches, so it follows the saved stage.
extract_wires route
check_stage route
report_stage route
report_corners route
