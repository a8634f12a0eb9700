Athi-PIE integration notes
==========================

``pie_top`` is delivered as one hard block: eight ``pie_tile`` instances, eight SRAM banks and the top's own logic
in a fixed outline, with its signal pins on the north and south edges and its supply on M9 straps. It runs on two
asynchronous clocks, the core clock ``clk`` and the fabric clock ``fab_clk`` at 500 MHz (2 ns). The ports and
protocols are those of the interface specification. These notes give what the chip needs to place, route, clock,
power and time the block.

Release 2.0 comes in two speed grades of the same function, which differ in the period of ``clk`` and in the budget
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
RTL's structure but not its function. The ECO tops ``pie_top_eco1`` and ``pie_top_eco2`` are retired, and release 1.5
(commit 41f658d) is the last commit that builds them.

The 1.125 GHz top is laid out afresh from this RTL with the floorplan of the 1.25 GHz top, which opens the bank stack
by 40.5 um at its middle for routing margin (the plan, section Routing margin at the shuffle's centre). In both
grades the two southern bank rows stand from y = 46.2 to 132.3 um and the two northern rows from y = 175.0 to
261.2 um, where release 1.5's 1.125 GHz top (``pie_top_eco2``) had its stack from y = 66.4 to 240.9 um without a
gap. The tile is release 1.3's tile with spare cells (the plan, section Spare cells), whose final DEF release 2.0
builds again byte for byte. The 1.25 GHz grade is synthesized and laid out with ``clk`` at 800 ps (the plan, section
Speed grade 1.25 GHz), and its tile and top are release 1.5's layouts, whose final DEFs release 2.0 builds again
byte for byte.

The two tops have the same outline, pins, pin order and supply grid. The DIEAREA, PINS and SPECIALNETS sections of
their final DEFs are identical, and the DIEAREA and PINS sections and every M9 shape are also those of release 1.5's
1.125 GHz top, so the chip sees no change at the block's boundary. The other figures depend on each grade's own
layouts, so the tables below give them in a column or rows for each grade.

Unless a section names another source, the 1.125 GHz figures were read from the build of release 2.0's record run:
the outline, pins and grid from the top's final DEF, the registers, clock tree, scan chains and port timing from the
final netlists and parasitics of ``pie_tile`` and ``pie_top``, and the sign-off timing, power and IR drop from that
run's sign-offs of the top and of the tile, whose layout is release 1.5's. The 1.25 GHz figures were read from the grade's own layouts and sign-off in the same way: the
registers, clock tree, scan chains and port timing from the final netlists and parasitics of ``pie_tile_1250`` and
``pie_top_1250``, and the sign-off timing, power and IR drop from the grade's sign-off runs of the two levels
(``pie_tile_1250`` and ``pie_top_1250``): the top's record run on the layout of commit f4b7577, whose final DEF
release 1.5's release run built again byte for byte (the run records "Hold agreement at the grade top's banks" and
"Release 1.5"), and the tile's of release 1.4, whose layout is unchanged. The routed parasitics of both tops come
from OpenROAD's extractor, which sign-off uses too. The corners are those of the ASAP7 libraries: SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

Outline and layers
------------------

================  ==============================================================================================
Item              Value (final DEF of release 2.0's 1.125 GHz top, abstract of release 1.5's tops)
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

Release 1.5 wrote the same ``pie_top.lef`` for both of its tops, whose outline, pins and M9 shapes release 2.0's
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
centres in um from the west edge (placed pins of release 2.0's final DEFs, the same in both grades and in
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
top, on ``clk`` (spare flops among them)       2,531 (13)    2,528 (10)
top, on ``fab_clk`` (spare flops among them)   600 (5)       600 (5)
one tile, on ``clk`` (spare flops among them)  3,292 (16)    3,292 (16)
eight tiles                                    26,336 (128)  26,336 (128)
=============================================  ============  ============

The two clocks are asynchronous and every crossing goes through the block's own synchronizers (the plan, section
Clocks and modes), so the chip need not relate them. The insertion delay from each clock pin to the registers'
clock pins is given below for balancing at the chip level.

1.125 GHz grade:

===========  ======  =======================  ========  ========  ========
Clock        Corner  Sinks                    Mean      Min       Max
===========  ======  =======================  ========  ========  ========
``clk``      SS      top registers (2,531)    290.6 ps  256.1 ps  302.3 ps
``clk``      SS      tile clock pins (8)      137.0 ps  130.6 ps  143.8 ps
``clk``      SS      bank clock pins (8)      226.9 ps  219.1 ps  233.8 ps
``clk``      FF      top registers            179.2 ps  159.9 ps  187.0 ps
``clk``      FF      tile clock pins          90.7 ps   84.2 ps   97.2 ps
``clk``      FF      bank clock pins          141.4 ps  137.4 ps  145.5 ps
``fab_clk``  SS      top registers (600)      112.5 ps  111.1 ps  113.9 ps
``fab_clk``  FF      top registers            67.2 ps   66.0 ps   68.9 ps
===========  ======  =======================  ========  ========  ========

1.25 GHz grade:

===========  ======  =======================  ========  ========  ========
Clock        Corner  Sinks                    Mean      Min       Max
===========  ======  =======================  ========  ========  ========
``clk``      SS      top registers (2,528)    296.7 ps  259.5 ps  307.0 ps
``clk``      SS      tile clock pins (8)      158.3 ps  153.6 ps  162.7 ps
``clk``      SS      bank clock pins (8)      216.6 ps  209.7 ps  227.6 ps
``clk``      FF      top registers            185.3 ps  162.6 ps  195.4 ps
``clk``      FF      tile clock pins          104.2 ps  99.8 ps   108.5 ps
``clk``      FF      bank clock pins          138.4 ps  132.3 ps  148.2 ps
``fab_clk``  SS      top registers (600)      112.7 ps  111.2 ps  114.1 ps
``fab_clk``  FF      top registers            68.1 ps   66.5 ps   70.2 ps
===========  ======  =======================  ========  ========  ========

Every row was timed on the top's final netlist and SPEF by ``scripts/clock_arrivals.tcl``, one corner a session,
with the constraints' 5% derate. Each figure lies midway between a register's early and late arrival, as the
constraints count it. The script puts a fixed edge on each clock pin (20.6 ps at SS and 11.1 ps at FF on ``clk``,
25.6 and 13.9 ps on ``fab_clk``), which is close to the edge that the pins get in the layout (below).

The tile's own registers come the tile's insertion delay after its clock pin (the tile's final netlist and SPEF at
the edge that its tree is built for). Added to the mean arrival at the tile clock pins, this gives their mean
arrival from the block's ``clk`` pin.

=========================================  =============  =============  ============  ============
Tile registers                             1.125 GHz, SS  1.125 GHz, FF  1.25 GHz, SS  1.25 GHz, FF
=========================================  =============  =============  ============  ============
insertion delay from the tile's clock pin  146.1 ps       88.3 ps        145.5 ps      87.4 ps
mean arrival from the block's clock pin    283.1 ps       179.0 ps       303.8 ps      191.6 ps
=========================================  =============  =============  ============  ============

The banks are clocked ahead of the registers around them on purpose, to give their 50 ps hold time room, and the
133 registers behind the coefficient port's inputs one tree stage ahead of the rest, which spares their hold
buffers. In both grades the earliest top registers at SS are those, from 256.1 to 283.9 ps (281.7 ps on average)
in the 1.125 GHz grade, where the others start at 284.7 ps (291.1 ps on average), and from 259.5 to 284.5 ps
(281.9 ps on average) in the 1.25 GHz grade, where the others start at 290.6 ps (297.5 ps on average). At FF the 133
earliest top registers of the 1.25 GHz grade are theirs, while in the 1.125 GHz grade the two groups overlap: the
port's registers come from 159.9 to 175.6 ps and the others from 172.9 ps, and 60 of the 133 earliest are the
port's.

Every functional port of the block is registered by the top's own registers, and the port budgets count from their
mean arrival. In the 1.125 GHz grade the chip should therefore balance the neighbours' registers against 290.6 ps
(SS) and 179.2 ps (FF) on ``clk``, and against 112.5 ps (SS) and 67.2 ps (FF) on ``fab_clk``. In the 1.25 GHz
grade the means are 296.7 ps (SS) and 185.3 ps (FF) on ``clk``, and 112.7 ps (SS) and 68.1 ps (FF) on ``fab_clk``.
The Liberty views carry the spread of all sinks as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on
both clock pins, with the derates applied.

The constraints drive every input, the clocks included, from ``BUFx2_ASAP7_75t_R``. Into the pins' own load this
gives the following edges (late transition, rising and falling, timed on the top's final netlist and SPEF with the
constraints' driving cell), with which the block was signed off:

===========  =========================  =========================  ========================  ========================
Pin          1.125 GHz, SS rise / fall  1.125 GHz, FF rise / fall  1.25 GHz, SS rise / fall  1.25 GHz, FF rise / fall
===========  =========================  =========================  ========================  ========================
``clk``      24.1 / 20.3 ps             12.1 / 11.0 ps             24.4 / 20.5 ps            12.2 / 11.1 ps
``fab_clk``  24.6 / 20.6 ps             12.3 / 11.1 ps             27.2 / 22.4 ps            13.5 / 12.2 ps
===========  =========================  =========================  ========================  ========================

The rising edge, which clocks the registers, is slower on ``clk`` than the edge that the arrival script sets, so in
the layout every ``clk`` sink of the 1.125 GHz grade comes 0.8 ps later at SS and 0.2 ps later at FF than the table
gives, and every ``fab_clk`` sink 0.2 ps earlier at SS and 0.3 ps earlier at FF (the script timed again with the
rising edges above). In the 1.25 GHz grade the ``clk`` sinks come 0.8 ps later at SS and 0.2 ps later at FF, and the
``fab_clk`` sinks 0.4 ps later at SS and 0.1 ps earlier at FF. A slower edge delays every sink alike, by about 6 ps
at SS and 5 ps at FF for a 60 ps edge on either clock (the script timed again on the 1.125 GHz top with 60 ps at
both pins, against the rising edges above). We suggest keeping the edge at both pins within 60 ps at TT, the
sign-off limit for a register's clock pin. The ``max_transition`` of 319 ps on the clock pins of the Liberty views
is only the range of their tables.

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
the edge reaches the top's registers (mean)        290.6 ps                  179.2 ps       296.7 ps                185.3 ps
``coef_rd_data`` for the next edge at the pin by   290.6 + 578 = 868.6 ps                   296.7 + 520 = 816.7 ps
``coef_rd_data`` held at the pin until at least                              179.2 ps                               185.3 ps
``coef_wr_data`` at the pin by                     290.6 + 310.9 = 601.5 ps                 296.7 + 280 = 576.7 ps
the next edge reaches the top's registers          1,179.5 ps                1,068.1 ps     1,096.7 ps              985.3 ps
=================================================  ========================  =============  ======================  ============

A neighbour balanced to 290.6 ps at SS thus has 578 ps for its clock-to-output and the wire to the pin, and 578 ps
for ``coef_wr_data`` to reach its registers in time for their setup. Where the chip clocks the neighbour later than
the block, the neighbour's output budget shrinks by the difference and its input budget grows by it. The hold
margins move the other way: the block's inputs gain the difference and the neighbour's inputs lose it. The streams
work alike on ``fab_clk``, with inputs at the pin by 112.5 + 900 = 1,012.5 ps and outputs by 112.5 + 1,100 =
1,212.5 ps at SS, and no change before 67.2 ps at FF, in the 1.125 GHz grade. In the 1.25 GHz grade the same
budgets give 112.7 + 900 = 1,012.7 ps and 112.7 + 1,100 = 1,212.7 ps at SS, and 68.1 ps at FF.

The hand-off SDC replaces the mean arrival by one named register clock pin (``-reference_pin``), the register nearest
the mean at every corner, so a timer that reads ``pie_top_func.sdc`` sees the same budgets.

Timing
------

The worst slacks of both levels, from the sign-off with its own extraction and from the hand-off set's SDC read
back on the set's netlist and SPEF (``readback.txt`` of the set), are:

============================================  ===============  ================
Worst slack, functional mode                  1.125 GHz        1.25 GHz
============================================  ===============  ================
tile, setup at SS / hold at FF, sign-off      +42.9 / +8.6 ps  +38.9 / +8.8 ps
top, setup at SS / hold at FF, sign-off       +59.4 / +7.8 ps  +57.8 / +6.9 ps
tile, setup at SS / hold at FF, read back     +35.6 / +9.2 ps  +32.6 / +9.5 ps
top, setup at SS / hold at FF, read back      +59.5 / +7.8 ps  +57.6 / +6.8 ps
============================================  ===============  ================

The 1.125 GHz sign-off rows come from the tile's and the top's sign-off runs in release 2.0's record run (the tile's
layout is release 1.5's, and so are its figures). The 1.125 GHz read-back rows come from
stand-alone SDCs that the hand-off set's own scripts wrote and read back on the final netlists and SPEF of release
2.0's record run, and the tile's figures are those of release 1.5's hand-off set. The 1.25 GHz sign-off rows come
from the grade's sign-off runs ``pie_tile_1250`` and ``pie_top_1250``, and its read-back rows from the grade's
stand-alone SDCs, written and read back on its final netlists and SPEF as the hand-off set does it.

In both grades the worst setup path of the top at sign-off runs from ``coef_rd_valid`` into the port's
``read_ready_q`` register, so the coefficient port's inputs set the top's margin. The worst hold path of the
1.125 GHz top runs from ``est_data[33]`` into the estimate FIFO.

The coefficient port's paths are timed at each grade's own budget and, for the 1.25 GHz grade, at 578 ps as well,
so that the chip can see how far the grade also meets the 1.125 GHz grade's budget. At 578 ps the block's side of
each setup path is 58 ps shorter than at 520 ps, so its setup slack is 58 ps less, and the hold paths don't change
because the minimum stays at 0 ps. The figures were timed on the top's final netlist and the flow's parasitics
(those of OpenROAD's extractor, which sign-off uses too) with the project's constraints, setup at SS and hold at FF.
The path classes of the 1.125 GHz top (``make path-classes``) give the same four figures for its coefficient port.

=====================================  ==================  ==================  ==================
Coefficient port paths, worst slack    1.125 GHz, 578 ps   1.25 GHz, 520 ps    1.25 GHz, 578 ps
=====================================  ==================  ==================  ==================
inputs to the port registers, setup    +61.5 ps            +58.1 ps            +0.1 ps
inputs to the port registers, hold     +11.3 ps            +9.5 ps             as at 520 ps
port registers to outputs, setup       +116.8 ps           +100.2 ps           +42.2 ps
port registers to outputs, hold        +34.2 ps            +37.1 ps            as at 520 ps
=====================================  ==================  ==================  ==================

The 1.25 GHz grade's 578 ps column was timed with the budget moved in a copy of the grade's constraints, and it
gives the slack at 520 ps less 58 ps. The 1.25 GHz grade therefore meets the 1.125 GHz grade's budget on the port's
outputs and, by only 0.1 ps, on its inputs (``coef_rd_valid`` into the port's ``read_ready_q`` register). Its inputs
take a budget of at most 578.1 ps.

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
synchronizers, a port may still take a transfer in the first three cycles of its clock after a reset input falls.
While either reset is in force ``est_ready`` and ``sts_valid`` are low, and during a core reset every coefficient
valid and ``coef_rd_ready`` are low. After a core reset the first coefficient request is ``abort``. After either
reset no configuration is in force until the stream sends one.

Scan
----

Scan is full and each chain stays inside its level. The chain lengths come from the project's scan check of the
final netlists of the tile and the top.

=====================  ===========  ==================  ==================  ==========================================
Chains (ports)         Clock        Flops, 1.125 GHz    Flops, 1.25 GHz     Contents
=====================  ===========  ==================  ==================  ==========================================
0 to 31 (``4t + c``)   ``clk``      832, 800, 822, 822  816, 820, 824, 816  chain c of tile t, with no flop of the top
32, 33, 34, 35         ``clk``      630, 629, 641, 618  563, 652, 755, 548  the top's core-clock flops
36                     ``fab_clk``  595                 595                 the top's fabric-clock flops
=====================  ===========  ==================  ==================  ==========================================

Each level's chains hold whole clock-gate domains where their sizes allow. Both grades hold 29,321 scan flops in 37
chains, with 832 in the longest in the 1.125 GHz grade and 824 in the 1.25 GHz grade. The spare flops are on no
chain. ``scan_en`` is 1 while the chains shift and 0 otherwise, and it also enables the clock gates. The shift mode
(``pie_top_shift.sdc``) runs both clocks at 10 ns in both grades and gives the tester 40% of the period on the scan
ports. No chain crosses between the clocks, so the tester may shift both at that rate in any phase. Because
``scan_en`` is untimed in both modes, the chip should change it only while both clocks are stopped.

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
whole block                                  113.98 mW        125.63 mW
counted in the eight tiles                   57.6 mW          63.2 mW
counted in the eight banks (estimate)        49.8 mW          55.2 mW
the top's own cells                          6.6 mW           7.2 mW
one tile in its own run                      7.21 mW          7.91 mW
===========================================  ===============  =========

The 1.125 GHz figures come from the top's sign-off in release 2.0's record run, which counts each tile with the
7.21 mW of the tile's own sign-off run. Against release 1.5's 1.125 GHz top (113.35 mW) the block draws 0.63 mW
more: the top's own cells 0.44 mW (765 more placed cells, among them four more spare groups, the read-select tree and
the repairs of the longer bank wires) and the banks 0.2 mW (the same workload, other wire loads at their pins). The
leakage is 1.06 mW of the 113.98 mW.

The static IR drop was measured with every M9 strap held at the supply along its whole length. The chip should feed
every strap, best from above along its length, because a feed at the strap ends alone adds the drop along 300 um of
M9. The chip's own grid adds its drop to the block's.

==========================  ================  ================  ================  =================  =====
Static IR drop (of 0.70 V)  VDD, 1.125 GHz    VSS, 1.125 GHz    VDD, 1.25 GHz     VSS, 1.25 GHz      Limit
==========================  ================  ================  ================  =================  =====
top level                   1.229% (8.60 mV)  1.321% (9.25 mV)  1.364% (9.54 mV)  1.467% (10.27 mV)  2%
inside a tile               0.315% (2.20 mV)  0.290% (2.03 mV)  0.255% (1.78 mV)  0.308% (2.15 mV)   1%
whole block, worst sum      1.64%                               1.77%                                3%
==========================  ================  ================  ================  =================  =====

The 1.125 GHz top-level figures come from the ir check of the top's sign-off in release 2.0's record run, and the
tile's from the tile's sign-off run of the same build. The worst sum adds the worse rail of the top to that of a
tile, as the project's IR drop sum check does. The 1.25 GHz figures come from the grade's sign-off
runs (``pie_top_1250`` and ``pie_tile_1250``), whose top counts each tile with the power of the grade's tile run.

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
16 groups (256 cells), the 1.125 GHz top 18 (288 cells) and the 1.25 GHz top 15 (240 cells), each top's groups placed
by the same rule on its own placement. Their inputs are tied low through the group's tie cell and their outputs are
open, so the chip sees them only as leakage and, for each group's flop, a clock pin on ``clk``. In each top the five
groups nearest the packet interface's registers clock their flop on ``fab_clk`` instead: ``spare_g00``,
``spare_g01``, ``spare_g13``, ``spare_g15`` and ``spare_g16`` in the 1.125 GHz top, and ``spare_g00``,
``spare_g01``, ``spare_g02``, ``spare_g11`` and ``spare_g13`` in the 1.25 GHz top. Both tops have both ECOs in their
netlists and use no spare.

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

- With ``clk`` at 800 ps the 1.25 GHz grade's coefficient inputs meet the 1.125 GHz grade's budget of 578 ps by
  only 0.1 ps and take at most 578.1 ps, while its outputs meet it by 42.2 ps (see Timing).
- Bank timing and power rest on the SRAM's typical view only, and so does the banks' share of the IR drop. These
  figures are estimates (see Banks).
- The IR drop was measured with the top's M9 supply pins as ideal sources. No bump map of the chip was available to
  model the grid above the block.
- The P = 1 build is simulated at the top only by the core integration bench, not by the sign-off bench, which runs
  at the built size P = 2.
- Six mutants of the top's draws survive in the sign-off of both tops (the 1.125 GHz top's in release 2.0's record
  run): 19 and 25 of the draw over all modules, and 91, 99, 100 and 108 of the control draw. Seven of the tile's
  survive in release 1.5's sign-off of ``pie_tile`` (1, 6, 18, 93, 95, 96 and 98). None of them can change the
  ports. The run records "Top mutants: three survivors answered by the bench" and "Clean sign-off and the worst
  paths" (section Mutant survivors) give the reasons.
- The edge of the nets into and over the tiles is held to 200 ps by the tile's views and checked by the project's
  edge check, against crosstalk from the tiles' wires that no timing run models. The bound rests on a random sum of
  the couplings and on the extraction rules (the plan, section Edges over the tiles), not on a noise analysis.
