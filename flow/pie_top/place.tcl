# pie_top placement: global placement, scan stitching by place, repair and legal placement

load_stage floorplan

global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target \
  -density $placement_density -random_seed $placement_seed
place_spares $spare_pitch clk $spare_fabric_clock

# Core-clock flops in four chains by clock-gate domain; fabric-clock flops in a chain of their own. Every chain
# starts at the south edge, where its pins are.
set core_flops [flops_of_clock clk]
set fabric_flops [flops_of_clock fab_clk]
set unchained [expr {[llength [scan_flops]] - [llength $core_flops] - [llength $fabric_flops]}]
if {$unchained} {
  fail "$unchained flops belong to neither clock"
}
set chains {}
foreach chain $core_chains flops [domain_chains $core_flops [llength $core_chains] 1000 x south] {
  lappend chains $chain $flops
}
lappend chains $fabric_chain [lindex [domain_chains $fabric_flops 1 1000 x south] 0]

# A chain must not end on a synchronizer's first stage: such a flop moves to the front of its chain.
foreach {chain flops} $chains {
  while {[is_first_stage [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  stitch_chain $chain $flops
}
check_scan_chains [concat $core_chains $fabric_chain] 1000

# Every port that switches meets a buffer of its own, not the logic.
buffer_ports

# scan_en is held by case analysis, so its tree needs -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

check_stage place
report_stage place
save_stage place
