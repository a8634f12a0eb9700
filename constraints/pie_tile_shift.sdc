# pie_tile, scan shift mode (ps, fF)

# core clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set inputs [get_ports {rst_n tile_index* bc_data* ctl_* col_* scan_in*}]
set outputs [get_ports {res_data* scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

# The top carries the outer tiles' results up to about 110 um beside the banks. Each result pin is loaded with the
# worst routed result net of the last release's tops and keeps its edge at 185 ps less that wire's own
# degradation (the plan, section Power recovery of the tile).
set_load 26.4 [get_ports res_data*]

# The top's nets into the tile keep an edge of 200 ps (the plan, section Edges over the tiles), which the views
# carry to the top as each input pin's limit.
set_max_transition 200 [all_inputs -no_clocks]

# Every input is registered at the pin and the top keeps 60% of the period on its side. Results leave the
# element registers and the top keeps 55% for its route to the bank write registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.55 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
