# Release 1.3's top with the 1.25 GHz grade's routing fixes, for a record at global route: the read-select tree in
# its netlist, the bank stack opened at its middle, and the grade's placement settings

set bank_middle_gap 40.5
set routability_target 0.75
set placement_density 0.45
