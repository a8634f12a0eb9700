# pie_top at 1.25 GHz: ECO on the routed database, between routing and the final database

set ::clock_tree_built 1
load_stage route
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment

# With the routed parasitics from sign-off's extractor, the flow's hold at FF came within 0.6 ps of sign-off's on
# release 1.4's grade top, and within 1.1 ps over every endpoint within 15 ps of slack on the opened stack's first
# routed layout (runs/24-hold-agreement.rst). The ECO on the routed wires keeps 5 ps for sign-off's goal and that
# gap, rounded up.
set routed_hold_margin 7

eco_stage
save_stage eco
check_stage eco
report_stage eco
