# pie_top at 1.25 GHz: the grade's tile, and spare flops on the fabric clock beside the packet interface

set tile_build [file dirname $build]/pie_tile_1250

# A metal-only fix in the fabric domain needs a flop there, so the groups nearest its registers clock their flop
# on fab_clk.
set spare_fabric_clock fab_clk

# At 800 ps the global route finds gcell edges one track over capacity on M3, M5, M6 and M7 in the strip between
# the bank columns at the die's centre, where release 1.3's top was already at 103% of what detailed routing can
# fill. The nets through those gcells are the shuffle's selects, which fan out to the write selects of two bank rows
# 50 um apart, and the selects themselves crowd there. With bins of 0.45 this placement routes with none, where
# bins of 0.60, 0.50 and 0.40 left 1 to 7 edges over, but the centre stays at 103%, so a small change to the top
# can bring an edge back.
set placement_density 0.45
