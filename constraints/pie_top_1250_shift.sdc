# pie_top, 1.25 GHz grade, scan shift mode (ps, fF)

# both clocks at the shift rate
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their delays get 10% instead of 5% to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The clocks stay asynchronous while shifting, and the fabric chain is stitched apart from the core chains.
# Bound the crossings to the shift period and drop their hold checks.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# The resets are asynchronous at the pins and drive only the first stage of the reset synchronizers.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set resets [get_ports {rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from $resets
set_false_path -hold -from $resets

# scan chains: 0 to 35 on clk (tiles, then the top's core chains), 36 on fab_clk
source /opt/signoff/sdc.tcl
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $shift_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$outside -max [expr {0.4 * $shift_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[36]}]

# coefficient port, as in the functional mode
set outside [at_mean_arrival clk]
set coefficient_inputs [get_ports -filter "direction == input" coef_*]
set coefficient_outputs [get_ports -filter "direction == output" coef_*]
set_input_delay {*}$outside -max 520 $coefficient_inputs
set_input_delay {*}$outside -min 0 $coefficient_inputs
set_output_delay {*}$outside -max 520 $coefficient_outputs
set_output_delay {*}$outside -min 0 $coefficient_outputs

# estimate and status streams, as in the functional mode
set outside [at_mean_arrival fab_clk]
set stream_inputs [get_ports -filter "direction == input" {est_* sts_*}]
set stream_outputs [get_ports -filter "direction == output" {est_* sts_*}]
set_input_delay {*}$outside -max 900 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 900 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
