# pie_top ECO on the routed database, between routing and the final database

set ::clock_tree_built 1
load_stage route
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment
set routed_hold_margin $eco_hold_margin

eco_stage
save_stage eco
check_stage eco
report_stage eco
