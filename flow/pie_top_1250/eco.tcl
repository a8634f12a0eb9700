# pie_top at 1.25 GHz: ECO on the routed database, between routing and the final database

set ::clock_tree_built 1
load_stage route
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment

# Sign-off's extraction read the hold of the banks' data inputs 4.2 ps below the flow's final figure on the grade's
# first routed top (+4.9 ps against +9.1 ps), over the 3.24 ps that the routed repairs' margin allows for. The ECO
# on the routed wires keeps 11 ps, so that those inputs keep sign-off's 5 ps.
set routed_hold_margin 11

eco_stage
save_stage eco
check_stage eco
report_stage eco
