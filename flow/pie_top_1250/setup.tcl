# pie_top at 1.25 GHz: the grade's tile, and spare flops on the fabric clock beside the packet interface

set tile_build [file dirname $build]/pie_tile_1250

# A metal-only fix in the fabric domain needs a flop there, so the groups nearest its registers clock their flop
# on fab_clk.
set spare_fabric_clock fab_clk
