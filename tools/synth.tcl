# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL OUTPUT_DIR
# The Makefile passes the sources, constraints and libraries in the environment (tools/tools.mk).

lassign $argv level output
file mkdir $output

# libraries, slow corner
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Scan flops replace the plain ones after the floorplan, and DFFHQx4 has no scan twin. RVT cells are read
# for the instantiated clock gate and the constraints' driving cell only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $output/stages
report_results
report_cell_usage > $output/cells.rpt
report_design_area > $output/area.rpt
report_checks -path_count 5 > $output/timing.rpt
write_netlist $output/$level.v

# Vt mix
set netlist [open $output/$level.v]
set text [read $netlist]
close $netlist
set all_cells [regexp -all {\m\w+_ASAP7_75t_(?:SL|L|R)\M} $text]
set slvt_cells [regexp -all {\m\w+_ASAP7_75t_SL\M} $text]
set share [expr {$all_cells ? 100.0 * $slvt_cells / $all_cells : 0.0}]
set report [open $output/vt.rpt w]
puts $report [format "cells %d\nslvt_cells %d\nslvt_pct %.1f" $all_cells $slvt_cells $share]
close $report
puts [format "Vt mix: %d cells, %d SLVT (%.1f%%)" $all_cells $slvt_cells $share]
if {$share > $::env(SYNTH_SLVT_PCT)} {
  error [format "SLVT share %.1f%% is over %s%%" $share $::env(SYNTH_SLVT_PCT)]
}
