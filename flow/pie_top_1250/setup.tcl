# pie_top at 1.25 GHz: the grade's tile, and spare flops on the fabric clock beside the packet interface

set tile_build [file dirname $build]/pie_tile_1250

# A metal-only fix in the fabric domain needs a flop there, so the groups nearest its registers clock their flop
# on fab_clk.
set spare_fabric_clock fab_clk

# The read selects' tree (the grade's RTL patch) and an opening of 40.5 um between the two halves of the bank
# stack take the crowding out of the strip between the bank columns, where the crossing traffic peaks at the
# stack's middle: there it now has the whole centre column's width (runs/25-strip-fixes.rst). Beside those, the
# placer holds its routing estimate to 0.75 and its bins to 0.45, so that the router's tightest area stays under
# what detailed routing can fill at every placement seed tried.
set bank_middle_gap 40.5
set routability_target 0.75
set placement_density 0.45

# Placement seed trials draw other seeds without a change to the settings.
if {[info exists ::env(FLOW_PLACEMENT_SEED)]} {
  set placement_seed $::env(FLOW_PLACEMENT_SEED)
}

# Routed parasitics by OpenROAD's extractor, as sign-off reads them
source [file dirname [info script]]/extraction.tcl
