Tile first synthesis and the choice of P
========================================

Synthesis of ``pie_tile`` at P = 2 on the slow corner (LVT with SLVT allowed, registers kept, clock gates kept) gave
15,156 cells, 3,180 of them flip-flops and 66 clock gates, and 2,288.7 um2 of cell area. The plan expected about
25,000 cells a tile at P = 2. The difference is in the estimate, not in the function: the column buffers (2,048
bits) and the element pipelines are all there, and the multipliers map to full adders more densely than the
estimate assumed. P = 1 would halve the multipliers but double the tone time to 2,048 cycles, beyond the 1,200
limit, so P stays at 2.

The corrected planned size is about 15,500 cells a tile and 12,000 in the top (16,230 and 16,000 placed with
taps, buffers and scan), so about 140,000 placed cells in all instead of 217,000. The locked limits allow 50,000
cells a tile and 34,000 in the top, and sign-off's size check passes with 15,465 synthesized tile cells.

The estimate of the synthesis tool put the tile's worst path in multiply stage 1 (operand to the 16 x 8 partial
product) with about 1 ps to spare after area recovery, and a plain timer on the netlist put the accumulate loop at
787 ps of 888.89. Both left room for placement.
