# pie_top power grid: rails on M1 and M2, M5 straps, M8 and M9 mesh; M5 over the banks' M4 rails, M7 over
# the tiles' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# M5 meets M8 in stacks of six cuts at most: longer ones leave M6 pads over the deck's 640 nm width limit and V7
# cuts at their ends without M7 around them.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: M5 straps across their M4 rails.
define_pdn_grid -name banks -macro -cells [list $bank_master] -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# Tiles: M7 straps across their M6 supply pins. The V6 cut pitch keeps the deck's via spacing.
define_pdn_grid -name tiles -macro -cells [list $tile_master] -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.16
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}
pdngen
