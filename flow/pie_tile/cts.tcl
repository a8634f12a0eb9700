# pie_tile clock tree, then setup and hold repair against port budgets that follow the tree

load_stage place

# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[step_options clock_tree] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Port budgets count from the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_tree

repair_design
repair_timing -setup -setup_margin $setup_margin {*}[step_options setup_repair]
repair_timing -hold -hold_margin $hold_margin {*}[step_options hold_repair]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_stage cts
report_stage cts
report_corners cts
save_stage cts
