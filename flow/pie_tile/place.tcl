# pie_tile placement: global placement, scan stitching by place, repair and legal placement

load_stage floorplan

global_placement -timing_driven -density 0.65
place_spares $spare_pitch clk

# Four chains by clock-gate domain, each starting at the east edge
set chain 0
foreach flops [domain_chains [scan_flops] $scan_chains 1000 y east] {
  stitch_chain $chain $flops
  incr chain
}
check_scan_chains {0 1 2 3} 1000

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
