Tile power: the baseline, each lever, and the result at both grades
===================================================================

Every figure here is sign-off's power at TT on the workload, read by ``scripts/tile_power.py`` from a tile's
sign-off run (``python3 scripts/tile_power.py --signoff build/signoff/pie_tile --out DIR``). The script sums
sign-off's per-instance table, checks it against the run's power figure, and reproduces sign-off's power in a
session of its own, where the flops' data pins are then quieted to split each flop's power into its clock-pin part
and its data part. Logic and the flow's buffers count with the registers whose D pins they reach first. Leakage stays
inside each kind.

Baseline: release 2.0's tiles
-----------------------------

The baseline runs are the sign-off runs of release 2.0's final tile layouts (``a7017ba8794b`` and
``3460e60cd248``), which give the release run's figures exactly: 7.2055 mW at 1.125 GHz and 7.9056 mW at 1.25 GHz.
The script's own session gives the same totals (difference 0.0000%).

=======================  ============  ============
Kind (uW)                1.125 GHz     1.25 GHz
=======================  ============  ============
flop clock pins          1,498.0       1,632.7
flop data                1,272.9       1,341.8
clock buffers and wire   1,360.3       1,433.2
clock gates              60.1          73.3
logic                    2,364.7       2,687.6
flow's buffers           584.6         662.8
hold buffers             64.8          74.3
total                    7,205.5       7,905.6
leakage, inside          37.8          38.6
=======================  ============  ============

By unit at 1.125 GHz, each element's multiply stage 1 takes 1.31 mW (its 199 flops, 2,050 logic cells and the
repair buffers on the operands' fan-out), the operand stage 0.36 mW, stage 2 0.32 mW, the accumulators 0.27 mW, the
column buffer entries 0.18 mW and their read select 0.07 mW; the input registers take 0.27 mW and the clock tree
1.36 mW.

Data-change rate by register group (mean toggles of a flop's output per cycle, 1.125 GHz; the 1.25 GHz tile is
within 0.01):

=========================================================  =====  ==============  =====  ==========
Group                                                      Flops  Toggles/cycle   Gated  uW
=========================================================  =====  ==============  =====  ==========
column buffer entries, each buffer of each element         512    0.0007-0.0008   yes    12 each
operand_a, operand_b                                       32     0.43-0.45       no     134-140
partial products (8 per element)                           24-25  0.33-0.43       no     52-64
product_real, product_imag                                 33     0.45            no     80-82
sum_real, sum_imag                                         40     0.21            yes    70-71
rounded_real, rounded_imag                                 16     0.026-0.028     no     22
result                                                     32     0.027           no     43
row tags (operand, partial, product, sum, rounded)         11     0.010-0.011     no     15 each
col_data_q                                                 64     0.118           no     105
col_row_q, col_pair_q, col_transposed_q                    8      0-0.07          no     12
bc_data_q                                                  64     0.224           no     114
=========================================================  =====  ==============  =====  ==========

The entry gates' enables are on 0.0018 of the cycles, and the accumulators' gate 0.906 of them. Every flop that is
not behind a gate draws about 1.2 uW through its clock pin whether or not its data changes.

Clock tree: 408 buffers, 305 of them leaves with 1 to 30 sinks (10.3 on average), 9,753 um of clock wire
(1.34 pF). The part that toggles on every cycle takes 1,224 uW in its buffers and 1,321 uW in the clock pins of its
1,084 flops; the gated parts take 137 uW in 273 buffers and 177 uW in 2,208 flop clock pins.

The flow's buffers by cause: 720 repair buffers and inverters (``rebuffer``, setup, slew and load repair, 539 uW),
443 hold buffers (65 uW; 232 of them straight at a flop's D or SI pin), 159 input and 68 output port buffers
(46 uW), and no fan-out split or long-wire buffer. By the net that takes them, ``operand_a`` of the two elements
takes 51 and 37 repair buffers (138 and 94 uW), ``operand_b`` 10 to 16 each, and ``scan_en`` 56 (quiet in the
workload); the rest are two or three on nets inside multiply stage 1. Neither the column read select ``entry_k``
nor ``col_data`` takes a buffer.

Lever 1: register gating
------------------------

Cause: 374 flops with data rates of 0.01 to 0.12 a cycle (the row tags of the operand, partial, product, sum and
rounding stages, the rounding and result registers, and the column-load pin registers) are clocked on every cycle.
Fix (``98a0d18``): 13 clock gates behind ``pie_clock_gate`` with SE on ``scan_en``. Each tag stage is clocked with its
row's last entry (``entry_valid && entry_k == 15`` and its delayed copies), the rounding registers with
``sum_ready``, the result with ``rounded_ready``, and ``col_data_q``, ``col_row_q``, ``col_pair_q`` and
``col_transposed_q`` with the ``col_valid`` pin. ``bc_data_q`` (0.22 a cycle) stays ungated: its only enable would
be the top's read order. The placed tile is proved equal to the new RTL at both grades; the locked bench, coverage
and the unit benches pass.

======================================  ==============  ==============  ==============  ==============
Figure                                  1.125 GHz       1.125 GHz       1.25 GHz        1.25 GHz
                                        before          after           before          after
======================================  ==============  ==============  ==============  ==============
sign-off power                          7.2055 mW       6.4482 mW       7.9056 mW       7.2086 mW
flop clock pins                         1,498 uW        1,118 uW        1,633 uW        1,305 uW
flop data                               1,273 uW        1,130 uW        1,342 uW        1,358 uW
clock buffers and wire                  1,360 uW        1,276 uW        1,433 uW        1,247 uW
logic                                   2,365 uW        2,243 uW        2,688 uW        2,603 uW
clock gates                             60 uW           80 uW           73 uW           96 uW
flops clocked on every cycle            1,084           774             1,084           774
setup / hold at sign-off                +42.9 / +8.6    +33.0 / +8.8    +38.9 / +8.8    +34.5 / +8.8
======================================  ==============  ==============  ==============  ==============

The saving is 757 uW and 697 uW (10.5% and 8.8%): the clock pins of the gated flops, the leaves that fed them and
the feedback selects that held their data.

Lever 2 and the boundary: the clock tree
----------------------------------------

Cause: with lever 1, 774 flops are clocked on every cycle, and the every-cycle part of the tree still had 135
buffers besides its leaves, there to balance the gated entries' branches, and leaves of 10 sinks on average.
Trials from the gated tile's placement, each routed to the end and estimated with the gated tile's workload
activity on the flow's parasitics (a quick estimate, in the same units for every trial):

==============================================  ========  =============  ============
Tree setting (edge aim at SS, leaf size, span)  Estimate  Clock buffers  Setup (flow)
==============================================  ========  =============  ============
45 ps, the builder's own clusters (as lever 1)  6,563 uW  1,287 uW, 392  +25.6 ps
60 ps, own clusters                             6,511 uW  1,041 uW, 254  +39.8 ps
70 ps, own clusters                             6,452 uW  1,020 uW, 254  +36.5 ps
60 ps, 32 sinks, 40 um                          6,313 uW  926 uW, 414    +47.8 ps
60 ps, 24 sinks, 30 um (kept)                   6,210 uW  848 uW, 449    +33.0 ps
45 ps, 24 sinks, 30 um                          6,294 uW  975 uW, 433    +25.2 ps
60 ps, 16 sinks, 20 um                          6,449 uW  1,098 uW, 581  +35.9 ps
==============================================  ========  =============  ============

With 24 sinks within 30 um the every-cycle part of the tree has 63 buffers besides its leaves and takes 720 uW
against 1,152 uW. An edge aim of 60 ps at SS is about 45 ps at TT (sign-off's clock-pin limit is 60 ps there). The
same commit loads the result pins with 26.4 fF and limits their edge to 149.7 ps (the plan, section Power recovery of
the tile, The tile's boundary), which adds 12.7 uW (1.125 GHz) and 12.2 uW (1.25 GHz) in the output buffers.

======================================  ==============  ==============  ==============  ==============
Figure                                  1.125 GHz       1.125 GHz       1.25 GHz        1.25 GHz
                                        lever 1         lever 2         lever 1         lever 2
======================================  ==============  ==============  ==============  ==============
sign-off power                          6.4482 mW       6.1617 mW       7.2086 mW       6.8032 mW
clock buffers and wire                  1,276 uW        892 uW          1,247 uW        991 uW
every-cycle buffers                     1,143 uW        758 uW          1,112 uW        835 uW
clock buffers, leaves                   392, 312        476, 394        379, 311        469, 386
clock power (sign-off)                  1.356 mW        0.957 mW        1.343 mW        1.066 mW
setup / hold at sign-off                +33.0 / +8.8    +46.5 / +8.7    +34.5 / +8.8    +31.1 / +8.5
clock latency, skew (sign-off, SS)      n/a             167.8, 10.7 ps  n/a             163.4, 10.2 ps
clock-pin edge at TT                    n/a             27.1 ps         n/a             33.0 ps
======================================  ==============  ==============  ==============  ==============

The 1.125 GHz column is the kept tile. Its first build with these settings sized its core from the recovered
cell area (66.64 x 66.69 um, 6.1178 mW, setup +33.6 ps); the tile now keeps release 1.3's core as a setting of its
level, and the kept build has the release's outline and LEF pins. Release 2.0's tiles had a latency of 164.9 and 166.5 ps, skew of 7.5 and 6.2 ps and a clock-pin edge of 30.7 and
33.8 ps.

Levers that failed or were not taken
------------------------------------

- Size recovery (lever 3): the layout tool's power recovery over every path with slack, at 40 ps of setup margin,
  after global routing, resized no cell at either grade (estimate 6,209 against 6,210 uW; 6,992 against 6,986 uW).
  It is not in the flow.
- Buffers by cause (lever 4): no fan-out of the read select or the column word draws buffers. ``operand_a``'s
  fan-out into four partial products takes 88 repair buffers (232 uW); a copy of the register for each pair of
  partial products would add 64 flops, about 80 uW of clock pins, against part of that. Not taken.
- Three-multiplier product (lever 5): held back, since levers 1 and 2 meet the target.

The tile's port registers
-------------------------

The new tree moves the port registers (inputs and results) further from the mean clock arrival. Sign-off's port
skew is 5.3 ps at 1.125 GHz and 5.9 ps at 1.25 GHz, against 3.0 and 2.1 ps in release 2.0 (limit 30 ps). The worst
register is ``ctl_conj_q`` (1.125 GHz, early) and ``g_element[0].u_element.result[31]`` (1.25 GHz). Three tries on
trial layouts, measured the same way on the flow's parasitics:

=====================================================  ===============================  ===================
Try                                                    1.125 GHz                        1.25 GHz
=====================================================  ===============================  ===================
tree skew limit 10 or 6 ps (kept: 20 ps), same layout  4.9 ps                           5.6 ps
port registers moved onto leaves nearer the mean       5.7 ps (2.5 -> 5.5 at the tree)  5.6 ps (none moved)
clusters of 32 sinks within 50 um                      3.2 ps, +90 uW                   3.3 ps, +180 uW
=====================================================  ===============================  ===================

On the tree's estimated wires the port registers were within 2.5 ps before the moves and 5.5 ps after them, so
the estimate could not guide the moves, and the routed layout came out at 5.7 ps. The script is not in the flow.

No try reaches release 2.0's figures, and the item is open with 5.3 and 5.9 ps. The top's timing reads each port
register's own arrival from the tile's views, so the top's checks include it.

Result
------

==========================  ============  ============  ==========  ==========
Figure                      Release 2.0   Release 2.1   Ratio       Target
==========================  ============  ============  ==========  ==========
pie_tile, 1.125 GHz         7.2055 mW     6.1617 mW     85.5%       90%
pie_tile_1250, 1.25 GHz     7.9056 mW     6.8032 mW     86.1%       90%
==========================  ============  ============  ==========  ==========

Share of each lever in the saving of 1.044 mW (1.125 GHz) and 1.102 mW (1.25 GHz): register gating 757 and 697 uW,
the tree (with the boundary's 13 and 12 uW) 287 and 405 uW.

Unchecked: the activity comes from sign-off's simulation without cell delays, so glitch power is not in any figure
here. The quick estimates of the tree trials use the flow's parasitics and the gated tile's activity, and they are
used only to rank the trials.
