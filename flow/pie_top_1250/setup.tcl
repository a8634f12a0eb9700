# pie_top at 1.25 GHz: the grade's tile, and spare flops on the fabric clock beside the packet interface

set tile_build [file dirname $build]/pie_tile_1250

# A metal-only fix in the fabric domain needs a flop there, so the groups nearest its registers clock their flop
# on fab_clk.
set spare_fabric_clock fab_clk

# At 800 ps, timing-driven placement packs the shuffle between the bank columns tighter, and the global route
# found 7 gcell edges over capacity there (104% of what detailed routing can fill at the die's centre), 2 of them
# still after repair. The placer holds those gcells to a lower routing estimate.
set routability_target 0.80
