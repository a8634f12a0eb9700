# pie_tile abstract and timing views for the top, one corner a session so that no view mixes corners

set corner $::env(FLOW_CORNER)
read_libraries {} $corner
read_db $build/$::env(FLOW_VIEW_STAGE).odb
read_constraints
set_wire_values

# The model would count the clock port's driving cell into every arc, so the views leave it out.
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
