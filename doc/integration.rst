Athi-PIE integration notes
==========================

``pie_top`` is delivered as one hard block: eight ``pie_tile`` instances, eight SRAM banks and the top's own logic
in a fixed outline, with its signal pins on the north and south edges and its supply on M9 straps. It runs on two
asynchronous clocks, the core clock ``clk`` and the fabric clock ``fab_clk`` at 500 MHz (2 ns). The ports and
protocols are those of the interface specification. These notes give what the chip needs to place, route, clock,
power and time the block.

Release 2.1 comes in two speed grades of the same function, which differ in the period of ``clk`` and in the budget
of the coefficient port. Each grade has a hand-off set of its own.

=========  =========  ====================  ============================================  ======================
Grade      ``clk``    Coefficient port      Levels in the hand-off set                    Hand-off folder
=========  =========  ====================  ============================================  ======================
1.125 GHz  888.89 ps  578 ps outside        the tile ``pie_tile`` and top ``pie_top``     ``build/handoff``
1.25 GHz   800 ps     520 ps outside        the grade's tile ``pie_tile_1250`` and top    ``build/handoff-1250``
                                            ``pie_top_1250``
=========  =========  ====================  ============================================  ======================

Both grades are built from one RTL. It holds release 1.3's two ECOs, which put the tone's configuration into the
commit status word (ECO 1) and the accepted configuration into the configuration-good status word (ECO 2) (the
interface specification, section Status words), and it builds the banks' read selects as a tree, which changes the
RTL's structure but not its function. Release 2.1 adds 13 clock gates to the tile, which clock the row tags, the
rounding and result registers and the column-load pin registers only on the cycles that load them (the plan, section
Power recovery of the tile). They change the tile's power and clock tree but not its function. A warm tone whose
earlier tone of the same index is still in the engine takes that result there instead of reading the store (the
plan, section Sequencer and ordering), which changes when such a tone starts but not its result. The ECO tops
``pie_top_eco1`` and ``pie_top_eco2`` are retired, and release 1.5 (commit 41f658d) is the last commit that builds
them.

Both tops have the floorplan that the 1.25 GHz top brought in, which opens the bank stack by 40.5 um at its middle
for routing margin (the plan, section Routing margin at the shuffle's centre). In both grades the two southern bank
rows stand from y = 46.2 to 132.3 um and the two northern rows from y = 175.0 to 261.2 um, where release 1.5's
1.125 GHz top (``pie_top_eco2``) had its stack from y = 66.4 to 240.9 um without a gap. The 1.25 GHz grade is
synthesized and laid out with ``clk`` at 800 ps (the plan, section Speed grade 1.25 GHz).

In release 2.1 the tile of each grade is laid out again from the new RTL, with a clock tree of smaller leaves and
its result pins sized for a 26.4 fF load (the plan, section Power recovery of the tile). It keeps release 1.3's
outline, pins and pin order, and its spare cells (the plan, section Spare cells). Both tops are synthesized again
from that RTL, keep their floorplans, pins and placement settings from release 2.0, and are placed, clocked and
routed again on the new tiles. The 1.25 GHz top sizes the clock buffers of its early coefficient-port registers so
that they stay within sign-off's port window.

The two tops have the same outline, pins, pin order and supply grid. The DIEAREA, PINS and SPECIALNETS sections of
their final DEFs are identical and also those of release 2.0's tops, and the DIEAREA and PINS sections and every M9
shape are those of release 1.5's 1.125 GHz top, so the chip sees no change at the block's boundary. The other
figures depend on each grade's own layouts, so the tables below give them in a column or rows for each grade.

Unless a section names another source, the figures of both grades were read from release 2.1's final layouts and
record runs: the outline, pins and grid from the tops' final DEFs, the registers, clock tree, scan chains and port
timing from the final netlists and parasitics of ``pie_tile`` and ``pie_top`` (1.125 GHz) and of ``pie_tile_1250``
and ``pie_top_1250`` (1.25 GHz), and the sign-off timing, power and IR drop from the sign-off runs of these four
levels. The routed parasitics of both tops come from OpenROAD's extractor, which sign-off uses too. The corners are
those of the ASAP7 libraries: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

Outline and layers
------------------

================  ==============================================================================================
Item              Value (final DEF of release 2.1's 1.125 GHz top, abstract of release 1.5's tops)
================  ==============================================================================================
outline           204.66 x 306.99 um (62,829 um2), origin at the south-west corner (``FOREIGN pie_top 0 0``)
orientation       built and timed in R0
core              2.16 um inside every edge
signal pins       north and south edges only, between x = 70.7 and 134.0 um, M5 and M7 in turn
signal routing    M2 to M7, the clock nets included
supply grid       rails on M1 and M2, straps on M5 (and M7 over the tiles), mesh on M8 and M9
supply pins       ``VDD`` and ``VSS`` on M9
abstract          ``pie_top.lef`` obstructs M1 to M9 over the whole outline
================  ==============================================================================================

Release 1.5 wrote the same ``pie_top.lef`` for both of its tops, whose outline, pins and M9 shapes release 2.1's
tops keep. The chip routes nothing over the block and reaches it only at the signal pins and the M9 supply straps.
In either grade no cell or signal wire of the block lies within 2.1 um of the east and west edges, and the rails and
straps up to M8 stop 2.16 um inside them, so the block needs no halo there and the chip's rows may come up to it.
Only the last ``VSS`` strap on M9 comes closer, to 1.9 um of the east edge. On the north and south edges the chip
must leave room to fan out 278 and 177 pins. They sit 0.18 to 0.28 um apart on the north edge and 0.31 to 0.41 um
apart on the south edge, on alternating layers. An M5 pin is 0.024 um wide and 0.084 um deep, an M7 pin 0.032 um
wide and 0.070 um deep, both on the outline.

Mirroring about the vertical axis (MY) keeps every pin on its edge and reverses the order along it, and MX swaps the
north and south edges. A rotation by 90 degrees would put the pins on the east and west edges and turn the M9 straps
across the chip's own, so it should be avoided. The LEF names no ``SYMMETRY``, which some placers read as R0 only.

Pin order
---------

The pins stand in the written order of the layout scripts, from west to east. The hand-off file ``pie_top.pins``
lists every signal pin with its edge, layer and centre. The tables group them by bus, with x as the range of pin
centres in um from the west edge (placed pins of release 2.1's final DEFs, the same in both grades and in
release 1.5, as ``pie_top.pins`` lists them).

North edge, 278 pins:

==================  =========================  ========================  ==================  =====
Pins                Bit order, west to east    Layers                    x (um)              Count
==================  =========================  ========================  ==================  =====
``coef_rd_valid``                              M5                        70.668              1
``coef_rd_ready``                              M7                        70.864              1
``coef_rd_data``    0, 64, 1, 65, ... 63, 127  0 to 63 M5, 64 to 127 M7  71.100 to 100.176   128
``coef_req_valid``                             M5                        100.380             1
``coef_req_ready``                             M7                        100.624             1
``coef_req_op``     0, 1                       M5, M7                    100.860, 101.072    2
``coef_req_tone``   0 to 11                    even M5, odd M7           101.292 to 103.824  12
``clk``                                        M5                        104.028             1
``rst_n``                                      M7                        104.272             1
``coef_wr_valid``                              M5                        104.508             1
``coef_wr_ready``                              M7                        104.720             1
``coef_wr_data``    0, 64, 1, 65, ... 63, 127  0 to 63 M5, 64 to 127 M7  104.940 to 133.968  128
==================  =========================  ========================  ==================  =====

Bits j and j + 64 of a coefficient beat sit side by side because they share a word bit behind the beat registers.

South edge, 177 pins:

======================  ===============================  ===============  ==================  =====
Pins                    Bit order, west to east          Layers           x (um)              Count
======================  ===============================  ===============  ==================  =====
scan pairs, west tiles  chains 0-3, 8-11, 16-19, 24-27   in M5, out M7    70.716 to 81.872    32
scan pairs, top core    chains 32 to 35                  in M5, out M7    82.236 to 84.752    8
``scan_en``                                              M5               85.116              1
``est_valid``                                            M7               85.456              1
``est_ready``                                            M5               85.836              1
``est_data``            0 to 63                          even M7, odd M5  86.160 to 108.780   64
``fab_clk``                                              M7               109.136             1
``fab_rst_n``                                            M5               109.500             1
``sts_valid``                                            M7               109.840             1
``sts_ready``                                            M5               110.220             1
``sts_data``            0 to 31                          even M7, odd M5  110.608 to 121.740  32
scan pair, top fabric   chain 36                         in M7, out M5    122.064, 122.460    2
scan pairs, east tiles  chains 4-7, 12-15, 20-23, 28-31  in M7, out M5    122.768 to 133.932  32
======================  ===============================  ===============  ==================  =====

Each scan pair is ``scan_in[c]`` followed by ``scan_out[c]``. The west tiles' group holds the chains of tiles 0,
2, 4 and 6 and the east tiles' group those of tiles 1, 3, 5 and 7, each tile's four chains in turn from the north.

Clocks
------

===========  ==================  =====  ==========================================  ===============================
Clock        Pin                 Layer  Period                                      Sinks
===========  ==================  =====  ==========================================  ===============================
``clk``      north, x = 104.028  M5     888.89 ps (1.125 GHz) or 800 ps (1.25 GHz)  top registers, 8 banks, 8 tiles
``fab_clk``  south, x = 109.136  M7     2,000 ps in both grades                     top registers
===========  ==================  =====  ==========================================  ===============================

The registers that the clocks reach are counted from the final netlists. The spare flops (see Hand-off files) are
sinks of the trees, but are on no scan chain.

=============================================  ============  ============
Registers                                      1.125 GHz     1.25 GHz
=============================================  ============  ============
top, on ``clk`` (spare flops among them)       2,697 (9)     2,696 (8)
top, on ``fab_clk`` (spare flops among them)   599 (4)       598 (3)
one tile, on ``clk`` (spare flops among them)  3,292 (16)    3,292 (16)
eight tiles                                    26,336 (128)  26,336 (128)
=============================================  ============  ============

The two clocks are asynchronous and every crossing goes through the block's own synchronizers (the plan, section
Clocks and modes), so the chip need not relate them. Both clocks may be stopped together at any time outside a
reset. The insertion delay from each clock pin to the registers' clock pins is given below for balancing at the chip
level.

1.125 GHz grade:

===========  ======  =======================  ========  ========  ========
Clock        Corner  Sinks                    Mean      Min       Max
===========  ======  =======================  ========  ========  ========
``clk``      SS      top registers (2,697)    310.0 ps  274.4 ps  322.4 ps
``clk``      SS      tile clock pins (8)      160.9 ps  154.2 ps  169.2 ps
``clk``      SS      bank clock pins (8)      227.8 ps  219.4 ps  235.7 ps
``clk``      FF      top registers            193.7 ps  168.3 ps  203.3 ps
``clk``      FF      tile clock pins          105.2 ps  98.4 ps   113.1 ps
``clk``      FF      bank clock pins          146.0 ps  137.6 ps  153.8 ps
``fab_clk``  SS      top registers (599)      112.9 ps  111.0 ps  114.1 ps
``fab_clk``  FF      top registers            68.5 ps   67.0 ps   69.6 ps
===========  ======  =======================  ========  ========  ========

1.25 GHz grade:

===========  ======  =======================  ========  ========  ========
Clock        Corner  Sinks                    Mean      Min       Max
===========  ======  =======================  ========  ========  ========
``clk``      SS      top registers (2,696)    314.6 ps  278.9 ps  337.5 ps
``clk``      SS      tile clock pins (8)      170.2 ps  165.3 ps  175.0 ps
``clk``      SS      bank clock pins (8)      229.2 ps  218.8 ps  242.2 ps
``clk``      FF      top registers            192.2 ps  177.4 ps  201.4 ps
``clk``      FF      tile clock pins          109.6 ps  104.7 ps  114.1 ps
``clk``      FF      bank clock pins          144.4 ps  133.9 ps  157.5 ps
``fab_clk``  SS      top registers (598)      116.0 ps  114.4 ps  117.3 ps
``fab_clk``  FF      top registers            70.0 ps   68.6 ps   71.8 ps
===========  ======  =======================  ========  ========  ========

Every row was timed on the grade's final top netlist and SPEF, with the grade's tile views and the grade's
functional constraints, by ``scripts/clock_arrivals.tcl``, one corner a session, with the constraints' 5% derate.
Each figure lies midway between a register's early and late arrival, as the constraints count it. The script puts a
fixed edge on each clock pin (20.6 ps at SS and 11.1 ps at FF on ``clk``, 25.6 and 13.9 ps on ``fab_clk``), which is
close to the edge that the pins get in the layout (below), except on ``fab_clk`` in the 1.25 GHz grade.

The tile's own registers come the tile's insertion delay after its clock pin. It is the mean clock latency that the
tile's views record for each corner (``pie_tile_slow.latency`` and ``pie_tile_fast.latency`` beside the Liberty
views), timed on the tile's final netlist and routed parasitics without the constraints' driving cell and with a
45 ps edge at the clock pin. That edge is slower than the one that the tops' trees give the tile clock pins, at most
17.8 ps at SS and 9.9 ps at FF in the 1.125 GHz grade and 38.5 and 19.7 ps in the 1.25 GHz grade. Release 2.0's
figures were taken the same way.
Added to the mean arrival at the tile clock pins, this gives their mean arrival from the block's ``clk`` pin.

=========================================  =============  =============  ============  ============
Tile registers                             1.125 GHz, SS  1.125 GHz, FF  1.25 GHz, SS  1.25 GHz, FF
=========================================  =============  =============  ============  ============
insertion delay from the tile's clock pin  150.9 ps       91.3 ps        146.6 ps      87.2 ps
mean arrival from the block's clock pin    311.8 ps       196.5 ps       316.8 ps      196.8 ps
=========================================  =============  =============  ============  ============

The banks are clocked ahead of the registers around them on purpose, to give their 50 ps hold time room. The 133
registers behind the coefficient port's inputs are clocked early too, from buffers of their own, which spares their
hold buffers. In the 1.125 GHz grade all 133 sit one tree stage ahead of the registers around them, on nine
buffers. Only the 13 on the five buffers that clock one to eight of them come first, from 274.4 to 286.5 ps at SS.
The other 120 arrive from 304.3 to 307.0 ps, 3 to 6 ps before the mean, among the other registers, which start at
302.1 ps (310.3 ps on average). The 133 average 303.7 ps at SS, and at FF they arrive from 168.3 to 192.3 ps and
the others from 181.9 ps.

In the 1.25 GHz grade a stage of the tree (about 45 ps at SS) is longer than the grade's port window, so each of the
seven early buffers is sized down, and where that leaves its registers too early, tapped one stage lower beside the
leaf that its registers left. Four buffers with 74 registers stay one stage ahead, and three with 59 registers are
on the same stage as the registers around them. At SS the 70 registers of the two largest come first, from 278.9 to
281.0 ps, and the other 63 arrive from 288.6 to 291.4 ps, so all of them come 23 to 36 ps before the mean. The other
registers start at 282.6 ps (316.1 ps on average), and the 133 average 284.6 ps. At FF they arrive from 177.4 to
186.0 ps and the others from 180.2 ps.

Every functional port of the block is registered by the top's own registers, and the port budgets count from their
mean arrival. In the 1.125 GHz grade the chip should therefore balance the neighbours' registers against 310.0 ps
(SS) and 193.7 ps (FF) on ``clk``, and against 112.9 ps (SS) and 68.5 ps (FF) on ``fab_clk``. In the 1.25 GHz
grade the means are 314.6 ps (SS) and 192.2 ps (FF) on ``clk``, and 116.0 ps (SS) and 70.0 ps (FF) on ``fab_clk``.
The Liberty views carry the spread of all sinks as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on
both clock pins, with the derates applied.

The constraints drive every input, the clocks included, from ``BUFx2_ASAP7_75t_R``. Into the pins' own load this
gives the following edges (late transition, rising and falling, timed on the top's final netlist and SPEF with the
constraints' driving cell), with which the block was signed off:

===========  =========================  =========================  ========================  ========================
Pin          1.125 GHz, SS rise / fall  1.125 GHz, FF rise / fall  1.25 GHz, SS rise / fall  1.25 GHz, FF rise / fall
===========  =========================  =========================  ========================  ========================
``clk``      25.9 / 21.6 ps             12.9 / 11.7 ps             27.4 / 22.6 ps            13.6 / 12.4 ps
``fab_clk``  24.5 / 20.6 ps             12.2 / 11.1 ps             38.5 / 30.8 ps            18.5 / 16.5 ps
===========  =========================  =========================  ========================  ========================

The rising edge, which clocks the registers, is slower on ``clk`` than the edge that the arrival script sets, so in
the layout every ``clk`` sink of the 1.125 GHz grade comes 1.1 ps later at SS and 0.3 ps later at FF than the tables
give, and every ``fab_clk`` sink 0.2 ps earlier at SS and 0.3 ps earlier at FF (the script timed again with the
rising edges above). In the 1.25 GHz grade the wire from the ``fab_clk`` pin to its root buffer is longer (2.2 fF
against 0.3 fF), and the rising edge is slower than the script's on both clocks. Its ``clk`` sinks come 1.4 ps later
at SS and 0.5 ps later at FF, and its ``fab_clk`` sinks 2.8 ps later at SS and 0.7 ps later at FF. A slower edge
delays every sink alike, by about 6 ps at SS and 4.5 ps at FF for a 60 ps edge on either clock (the script timed
again on the 1.125 GHz top with 60 ps at both pins, against the rising edges above). We suggest keeping the edge at
both pins within 60 ps at TT, the sign-off limit for a register's clock pin. The ``max_transition`` of 319 ps on the
clock pins of the Liberty views is only the range of their tables.

The constraints assume 27 ps of uncertainty for setup and 8 ps for hold on both clocks in both modes and both
grades, and an on-chip variation of 5% early and late on cells and nets (10% on the banks). Any jitter of the
chip's clock source beyond that uncertainty is not covered by the block's timing, and the skew between the block
and its neighbours is the chip's to budget.

Port budgets
------------

Every input and output is constrained against the mean clock arrival of the top's registers, not against the clock
pin. The neighbour's side of each interface gets the budget below, with a minimum delay of 0 ps. Each input is driven
from ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF, so a longer wire on the chip's side needs its own buffer
beside the pin.

============================  ===============================  ===========  =========  ========  ===================
Interface                     Ports                            Clock        1.125 GHz  1.25 GHz  Share of the period
============================  ===============================  ===========  =========  ========  ===================
coefficient port              ``coef_*``                       ``clk``      578 ps     520 ps    65.0% of ``clk``
estimate and status streams   ``est_*``, ``sts_*``             ``fab_clk``  900 ps     900 ps    45% of 2,000 ps
scan, functional mode         ``scan_in``, ``scan_out`` 0-35   ``clk``      222.2 ps   200 ps    25%
scan, functional mode         ``scan_in``, ``scan_out`` 36     ``fab_clk``  500 ps     500 ps    25%
scan, shift mode              ``scan_in``, ``scan_out``        both         4,000 ps   4,000 ps  40% of 10 ns
============================  ===============================  ===========  =========  ========  ===================

The budget is the same for inputs and outputs. The coefficient and stream ports keep their functional budgets in the
shift mode. The resets have no budget (see Resets), and ``scan_en`` is held constant in each mode, so no path from it
is timed.

A maximum input delay of 578 ps means that data launched at one clock edge must reach the pin no later than 578 ps
after that edge reaches the block's registers. The minimum of 0 ps means that it must not change before the edge
reaches them. An output delay of 578 ps leaves the block 310.9 ps, its own uncertainty included, so the neighbour
gets 578 ps from the edge at the block's registers to the next edge at its own. In the 1.25 GHz grade the budget
of 520 ps leaves the block 280 ps. A worked example for the coefficient port, with an edge at the ``clk`` pin at
0 ps:

=================================================  ========================  =============  ======================  ============
Event                                              1.125 GHz, SS             1.125 GHz, FF  1.25 GHz, SS            1.25 GHz, FF
=================================================  ========================  =============  ======================  ============
the edge reaches the top's registers (mean)        310.0 ps                  193.7 ps       314.6 ps                192.2 ps
``coef_rd_data`` for the next edge at the pin by   310.0 + 578 = 888.0 ps                   314.6 + 520 = 834.6 ps
``coef_rd_data`` held at the pin until at least                              193.7 ps                               192.2 ps
``coef_wr_data`` at the pin by                     310.0 + 310.9 = 620.9 ps                 314.6 + 280 = 594.6 ps
the next edge reaches the top's registers          1,198.9 ps                1,082.6 ps     1,114.6 ps              992.2 ps
=================================================  ========================  =============  ======================  ============

A neighbour balanced to 310.0 ps at SS thus has 578 ps for its clock-to-output and the wire to the pin, and 578 ps
for ``coef_wr_data`` to reach its registers in time for their setup. Where the chip clocks the neighbour later than
the block, the neighbour's output budget shrinks by the difference and its input budget grows by it. The hold
margins move the other way: the block's inputs gain the difference and the neighbour's inputs lose it. The streams
work alike on ``fab_clk``, with inputs at the pin by 112.9 + 900 = 1,012.9 ps and outputs by 112.9 + 1,100 =
1,212.9 ps at SS, and no change before 68.5 ps at FF, in the 1.125 GHz grade. In the 1.25 GHz grade the same
budgets give 116.0 + 900 = 1,016.0 ps and 116.0 + 1,100 = 1,216.0 ps at SS, and 70.0 ps at FF.

The hand-off SDC replaces the mean arrival by one named register clock pin (``-reference_pin``), the register nearest
the mean at every corner, so a timer that reads ``pie_top_func.sdc`` sees the same budgets.

Timing
------

The worst slacks of both levels, from the sign-off with its own extraction and from the hand-off set's SDC read
back on the set's netlist and SPEF (``readback.txt`` of the set), are:

============================================  ===============  ================
Worst slack, functional mode                  1.125 GHz        1.25 GHz
============================================  ===============  ================
tile, setup at SS / hold at FF, sign-off      +46.5 / +8.7 ps  +31.1 / +8.5 ps
top, setup at SS / hold at FF, sign-off       +76.4 / +8.3 ps  +57.9 / +6.5 ps
tile, setup at SS / hold at FF, read back     +41.4 / +9.0 ps  +25.1 / +9.1 ps
top, setup at SS / hold at FF, read back      +77.4 / +8.6 ps  +58.1 / +5.9 ps
============================================  ===============  ================

The sign-off rows come from the sign-off runs of the four levels. The read-back rows come from the stand-alone
SDCs that the hand-off set's own scripts write, read back on each grade's final netlists and SPEF as the hand-off set
does it.

In both grades the worst setup path of the top at sign-off runs from a coefficient input into the port's read
register, from ``coef_rd_data[97]`` into ``read_beat_q[97]`` in the 1.125 GHz grade and from ``coef_rd_data[94]``
into ``read_beat_q[94]`` in the 1.25 GHz grade, so the coefficient port's inputs set the top's margin. The worst
hold paths run from read-data inputs too, ``coef_rd_data[61]`` and ``coef_rd_data[111]`` into their
``read_beat_q`` registers.

The coefficient port's paths are timed at each grade's own budget and, for the 1.25 GHz grade, at 578 ps as well,
so that the chip can see how far the grade also meets the 1.125 GHz grade's budget. At 578 ps the block's side of
each setup path is 58 ps shorter than at 520 ps, so its setup slack is 58 ps less, and the hold paths don't change
because the minimum stays at 0 ps. The figures were timed on the top's final netlist and the flow's parasitics
(those of OpenROAD's extractor, which sign-off uses too) with the project's constraints, setup at SS and hold at FF.
The figures are those of the path classes (``make path-classes`` and ``make path-classes-1250``).

=====================================  ==================  ==================  ==================
Coefficient port paths, worst slack    1.125 GHz, 578 ps   1.25 GHz, 520 ps    1.25 GHz, 578 ps
=====================================  ==================  ==================  ==================
inputs to the port registers, setup    +77.7 ps            +58.5 ps            +0.5 ps
inputs to the port registers, hold     +7.9 ps             +7.5 ps             as at 520 ps
port registers to outputs, setup       +114.1 ps           +94.0 ps            +36.0 ps
port registers to outputs, hold        +39.0 ps            +38.1 ps            as at 520 ps
=====================================  ==================  ==================  ==================

The 1.25 GHz grade's 578 ps column was timed with the budget moved in a copy of the grade's constraints, and it
gives the slack at 520 ps less 58 ps. The 1.25 GHz grade therefore meets the 1.125 GHz grade's budget on the port's
outputs and, by only 0.5 ps, on its inputs (``coef_rd_data[94]`` into the port's ``read_beat_q[94]`` register). Its
inputs take a budget of at most 578.5 ps.

Resets
------

Both resets are asynchronous and active low. Each is synchronized into both clock domains inside the block, so both
clocks must run while a reset is asserted. Assertion and release need no timing relation to either clock. The
constraints bound only the block's own path from the pin to the first synchronizer stage (one ``clk`` period, and
10 ns in the shift mode).

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Alone, it clears
   * - ``rst_n``
     - north, x = 104.272
     - 32 ``clk`` cycles (28.4 ns at 1.125 GHz, 25.6 ns at 1.25 GHz)
     - the core, that is the tones in the engine, the drain, any open coefficient transfer, the parser, the
       configuration and both FIFOs, and it holds the fabric side in reset with it
   * - ``fab_rst_n``
     - south, x = 109.500
     - 16 ``fab_clk`` cycles (32 ns)
     - both FIFOs, the parser, the configuration and a partly loaded matrix, while tones already loaded, computing
       or draining go on and commit

The lengths and effects are those of the interface specification, section Resets. Because of the three-stage
synchronizers, a port may still take a transfer at any of the first four rising edges of its clock after a reset
input falls. While either reset is in force ``est_ready`` and ``sts_valid`` are low, and during a core reset every
coefficient valid and ``coef_rd_ready`` are low. After a core reset the first coefficient request is ``abort``. After
either reset no configuration is in force until the stream sends one.

Scan
----

Scan is full and each chain stays inside its level. The chain lengths come from the project's scan check of the
final netlists of the tile and the top.

=====================  ===========  ==================  ==================  ==========================================
Chains (ports)         Clock        Flops, 1.125 GHz    Flops, 1.25 GHz     Contents
=====================  ===========  ==================  ==================  ==========================================
0 to 31 (``4t + c``)   ``clk``      827, 816, 806, 827  827, 816, 817, 816  chain c of tile t, with no flop of the top
32, 33, 34, 35         ``clk``      672, 672, 668, 676  694, 665, 665, 664  the top's core-clock flops
36                     ``fab_clk``  595                 595                 the top's fabric-clock flops
=====================  ===========  ==================  ==================  ==========================================

Each level's chains hold whole clock-gate domains where their sizes allow. Both grades hold 29,491 scan flops in 37
chains, with 827 in the longest in both grades. The spare flops are on no chain. ``scan_en`` is 1 while the chains
shift and 0 otherwise, and it also enables the clock gates. The shift mode (``pie_top_shift.sdc``) runs both clocks
at 10 ns in both grades and gives the tester 40% of the period on the scan ports. No chain crosses between the
clocks, so the tester may shift both at that rate in any phase. Because ``scan_en`` is untimed in both modes, the
chip should change it only while both clocks are stopped.

Power
-----

The supply pins are vertical M9 straps over the full height of the core, from y = 2.151 to 304.839 um. Each ``VDD``
strap lies 1.0 um east of a ``VSS`` strap (the final DEFs of both grades' tops).

=======  =====  ======  ======  =======  =========================  =========================
Net      Layer  Straps  Width   Pitch    First strap (x, um)        Last strap (x, um)
=======  =====  ======  ======  =======  =========================  =========================
``VSS``  M9     10      1.6 um  21.6 um  6.76 to 8.36               201.16 to 202.76
``VDD``  M9     9       1.6 um  21.6 um  9.36 to 10.96              182.16 to 183.76
=======  =====  ======  ======  =======  =========================  =========================

The power is that of the sign-off workload in the functional mode at TT. The top counts each bank with its view and
a set 3 mW (3.34 mW in the 1.25 GHz grade), and each tile with the power of the tile's own sign-off run, where it
finds a run made on the tile's GDS.

===========================================  ===============  =========
Power at TT                                  1.125 GHz        1.25 GHz
===========================================  ===============  =========
whole block                                  105.74 mW        117.07 mW
counted in the eight tiles                   49.3 mW          54.4 mW
counted in the eight banks (estimate)        49.7 mW          55.2 mW
the top's own cells                          6.8 mW           7.5 mW
one tile in its own run                      6.16 mW          6.80 mW
===========================================  ===============  =========

The figures come from the sign-off runs of the two tops, which count each tile with the 6.16 mW (1.125 GHz) and
6.80 mW (1.25 GHz) of the grade's tile sign-off run. Against release 2.0 (113.98 mW and 125.63 mW) the block draws
8.24 mW (7.2%) less in the 1.125 GHz grade and 8.56 mW (6.8%) less in the 1.25 GHz grade. The tiles account for
8.35 mW and 8.82 mW of it, each drawing 6.16 mW instead of 7.21 mW (7.2055 mW) and 6.80 mW instead of 7.91 mW
(7.9056 mW). The top's own cells, which now hold the engine's forward and copy registers, draw 6.76 mW and 7.47 mW.
The leakage of the top's own cells and the banks is 1.06 mW (1.125 GHz) and 1.08 mW (1.25 GHz), and each tile adds
0.04 mW of its own.

The static IR drop was measured with every M9 strap held at the supply along its whole length. The chip should feed
every strap, best from above along its length, because a feed at the strap ends alone adds the drop along 300 um of
M9. The chip's own grid adds its drop to the block's.

==========================  ================  ================  ================  =================  =====
Static IR drop (of 0.70 V)  VDD, 1.125 GHz    VSS, 1.125 GHz    VDD, 1.25 GHz     VSS, 1.25 GHz      Limit
==========================  ================  ================  ================  =================  =====
top level                   1.227% (8.59 mV)  1.319% (9.23 mV)  1.359% (9.51 mV)  1.462% (10.20 mV)  2%
inside a tile               0.228% (1.60 mV)  0.227% (1.59 mV)  0.234% (1.64 mV)  0.316% (2.21 mV)   1%
whole block, worst sum      1.55%                               1.78%                                3%
==========================  ================  ================  ================  =================  =====

The top-level figures come from the ir check of each grade's top sign-off, which counts each tile with the power of
the grade's tile run, and the tile's figures from the ir check of that tile run. The worst sum adds the worse rail
of the top to that of a tile, as the project's IR drop sum check does (1.319% + 0.228% and 1.462% + 0.316%).

Banks
-----

The eight banks are ``fakeram_256x64`` macros, which have a typical timing view only and no layout. The constraints
read that view at every corner and derate it by 10% instead of 5%, to cover the slow and fast corners. Every figure
that rests on the banks is therefore an estimate: their paths in the SS and FF views, their power (the view's and
the set power of each macro, see Power) and their share of the IR drop, whose worst points lie at bank 3 in the
1.125 GHz grade and at bank 2 in the 1.25 GHz grade. In ``pie_top.gds`` the cell ``fakeram_256x64`` is empty, and
the chip must merge the memory's own layout under that name.

Hand-off files
--------------

``make handoff`` writes both sets, one folder a level in each. The set of the 1.125 GHz grade, in ``build/handoff``,
holds the top ``pie_top`` and the tile ``pie_tile``, and the set of the 1.25 GHz grade, in ``build/handoff-1250``,
holds the grade's top and tile with the same files. The sets of earlier releases are built at their own commits.

Both levels carry groups of 16 spare cells (``spare_gNN_*``) for later metal-only fixes. The tile of each grade has
16 groups (256 cells), the 1.125 GHz top 13 (208 cells) and the 1.25 GHz top 11 (176 cells), each top's groups
placed by the same rule on its own placement.
Their inputs are tied low through the group's tie cell and their outputs are open, so the chip sees them only as
leakage and, for each group's flop, a clock pin on ``clk``. The groups nearest the packet interface's registers
clock their flop on ``fab_clk`` instead: ``spare_g00``, ``spare_g01``, ``spare_g02`` and ``spare_g11`` in the
1.125 GHz top, and ``spare_g00``, ``spare_g01`` and ``spare_g02`` in the 1.25 GHz top. Both tops have both ECOs in
their netlists and use no spare.

=============================================  ====================================================================
File                                           Contents
=============================================  ====================================================================
``pie_top/pie_top.gds``                        layout, with the tiles and standard cells merged in (banks empty)
``pie_top/pie_top.lef``                        abstract: outline, pins, M9 supply straps, obstruction on M1 to M9
``pie_top/pie_top_{slow,typical,fast}.lib``    timing model of the functional mode, one corner each
``pie_top/pie_top.v``                          final netlist, with ``pie_tile`` and ``fakeram_256x64`` as cells
``pie_top/pie_top.spef``                       extracted parasitics, which hold at every corner
``pie_top/pie_top.def``                        final layout for open tools
``pie_top/pie_top.odb``                        the layout tool's own database, which OpenROAD can't read
``pie_top/pie_top_{func,shift}.sdc``           stand-alone constraints of each mode, reference pins resolved
``pie_top/pie_top.pins``                       every signal pin with its edge, layer and centre
``pie_tile/``                                  the same files for the tile, for flat timing
``MANIFEST``                                   release, commit, origins, notes, the SHA-256 and size of every file
``readback.txt``                               worst slack of each SDC read back on its netlist and SPEF
=============================================  ====================================================================

The Liberty views model the functional mode only, so test timing uses the netlist, SPEF and ``pie_top_shift.sdc``.
To time the block alone at SS from a hand-off set, run ``sta -exit -no_init`` in the set's folder on:

.. code-block:: tcl

   set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
   foreach lib [glob $nldm/asap7sc7p5t_*_{L,SL}VT_SS_nldm_*.lib* $nldm/asap7sc7p5t_{INVBUF,SEQ}_RVT_SS_nldm_*.lib*] {
     read_liberty $lib
   }
   read_liberty $nldm/fakeram_256x64.lib
   read_liberty pie_tile/pie_tile_slow.lib
   read_verilog pie_top/pie_top.v
   link_design pie_top
   read_sdc pie_top/pie_top_func.sdc
   read_spef pie_top/pie_top.spef
   report_worst_slack -max

The SDC comes before the SPEF, because a load set after the parasitics is timed wrongly until they are read again.
The timer warns that the tap cells have no timing view and leaves them as black boxes, which is harmless. At the
chip level the block is one cell of ``pie_top_slow.lib``, and the timer takes its insertion delay from the
Liberty tables. The clock's period is 888.89 ps for the 1.125 GHz set and 800 ps for the 1.25 GHz set:

.. code-block:: tcl

   read_liberty pie_top/pie_top_slow.lib
   read_verilog chip.v
   link_design chip
   create_clock -name clk -period 888.89 [get_ports clk]
   set_propagated_clock [all_clocks]
   report_clock_latency -include_internal_latency

Known limits and open items
---------------------------

- With ``clk`` at 800 ps the 1.25 GHz grade's coefficient inputs meet the 1.125 GHz grade's budget of 578 ps by only
  0.5 ps and take at most 578.5 ps, while its outputs meet it by 36.0 ps (see Timing).
- Bank timing and power rest on the SRAM's typical view only, and so does the banks' share of the IR drop. These
  figures are estimates (see Banks).
- The IR drop was measured with the top's M9 supply pins as ideal sources. No bump map of the chip was available to
  model the grid above the block.
- The P = 1 build is simulated at the top only by the core integration bench, not by the sign-off bench, which runs
  at the built size P = 2.
- Ten mutants of the top's draws survive in the sign-off of both tops: 19, 22, 24 and 28 of the draw over all
  modules, and 91, 92, 99, 105, 108 and 109 of the control draw. 19, 28 and 92 (the tiles' column-load decode), 99
  (the result-write stage) and 108 (the stream FIFO's read side) are the kinds of change that survived in release
  2.0. 22, 24, 91, 105 and 109 are in the sequencer's forward and copy. The core integration bench kills 24 and 91,
  and no test was found for 22 and 105 (when the copy's busy flag is set and cleared) or 109 (a dropped load in
  either set stopping a forward), which in every state found reachable leave the ports unchanged.
- Seven mutants of the tile's new draw survive in the sign-off of both tiles: 3, 7 and 17 of the draw over all
  modules, and 93, 95, 97 and 100 of the control draw. They are the changes that survived as 1, 6, 18, 93, 95, 96
  and 98 in release 2.0, and none of them can change the ports either. The run records "Top mutants: three survivors
  answered by the bench" and "Clean sign-off and the worst paths" (section Mutant survivors) give the reasons for
  both levels. Mutant 103, element 1's ``operand_valid`` stuck at 1, also survives in the sign-off of ``pie_tile``,
  and the sign-off of ``pie_tile_1250`` catches it. It can change the result pins when the tile idles with ``ctl_k``
  at 15. The tile's unit bench kills it, but the locked bench does not.
- The tile's port registers, its input and result registers, sit up to 5.3 ps (1.125 GHz) and 5.9 ps (1.25 GHz) from
  the mean clock arrival of its registers, against 3.0 and 2.1 ps in release 2.0. The tiles' views carry each port
  register's own arrival, so the top's timing includes it.
- The edge of the nets into and over the tiles is held to 200 ps by the tile's views and checked by the project's
  edge check, against crosstalk from the tiles' wires that no timing run models. The bound rests on a random sum of
  the couplings and on the extraction rules (the plan, section Edges over the tiles), not on a noise analysis. The
  tile now drives its result pins for a 26.4 fF load with at most 149.7 ps at the pin, so that the worst result net
  measured on release 2.0's tops reaches 185 ps at its far end (the plan, section Power recovery of the tile). The
  project's edge check finds at most 149.8 ps at SS on the 1.125 GHz top and 150.3 ps on the 1.25 GHz top (131.5 and
  130.0 ps at TT, 124.5 and 120.3 ps at FF), each on a net from a tile's result pin, within the 185 ps for which the
  result pins were sized.
