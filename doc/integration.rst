Athi-PIE integration notes
==========================

``pie_top`` is delivered as one hard block: eight ``pie_tile`` instances, eight SRAM banks and the top's own logic
in a fixed outline, with its signal pins on the north and south edges and its supply on M9 straps. It runs on two
asynchronous clocks, ``clk`` at 1.125 GHz (888.89 ps) and ``fab_clk`` at 500 MHz (2 ns). The ports and protocols are
those of the interface specification. These notes give what the chip needs to place, route, clock, power and time
the block.

These notes are for release 1.3. Its top is the layout of ECO 2, a metal-only change that puts the accepted
configuration into the configuration-good status word, made on the top of ECO 1, which puts the tone's
configuration into the commit status word (the interface specification, section Status words). Both ECOs stand on
the top with spare cells, and the tile is release 1.3's tile with spare cells (the plan, section Spare cells). The
floorplan is kept, so the outline, pins, pin order and grid are those of releases 1.0 to 1.2. Unless a section names
another source, the figures of those were read from the final DEF and abstract that the flow builds at commit
88f7239, and the figures of the registers, clock tree, scan chains, timing and power from the layouts of release
1.2 (commit a6a07c3); those of release 1.3 are in the README and its release record. The corners are those
of the ASAP7 libraries: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

Outline and layers
------------------

================  ==============================================================================================
Item              Value (final DEF and abstract at 88f7239)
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

The chip routes nothing over the block and reaches it only at the signal pins and the M9 supply straps. No cell or
signal wire of the block lies within 2.1 um of the east and west edges, and the rails and straps up to M8 stop
2.16 um inside them, so the block needs no halo there and the chip's rows may come up to it. Only the last ``VSS``
strap on M9 comes closer, to 1.9 um of the east edge. On the north and south edges the chip must leave room to fan
out 278 and 177 pins. They sit 0.18 to 0.28 um apart on the north edge and 0.31 to 0.41 um apart on the south edge,
on alternating layers. An M5 pin is 0.024 um wide and 0.084 um deep, an M7 pin 0.032 um wide and 0.070 um deep, both
on the outline.

Mirroring about the vertical axis (MY) keeps every pin on its edge and reverses the order along it, and MX swaps the
north and south edges. A rotation by 90 degrees would put the pins on the east and west edges and turn the M9 straps
across the chip's own, so it should be avoided. The LEF names no ``SYMMETRY``, which some placers read as R0 only.

Pin order
---------

The pins stand in the written order of the layout scripts, from west to east. The hand-off file ``pie_top.pins``
lists every signal pin with its edge, layer and centre. The tables group them by bus, with x as the range of pin
centres in um from the west edge (placed pins of the final DEF at 88f7239).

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

===========  ==================  =====  =========  ==========================================================
Clock        Pin                 Layer  Period     Sinks
===========  ==================  =====  =========  ==========================================================
``clk``      north, x = 104.028  M5     888.89 ps  2,518 top registers, 8 banks, 8 tiles (26,208 registers)
``fab_clk``  south, x = 109.136  M7     2,000 ps   595 top registers
===========  ==================  =====  =========  ==========================================================

The two clocks are asynchronous and every crossing goes through the block's own synchronizers (the plan, section
Clocks and modes), so the chip need not relate them. The insertion delay from each clock pin to the registers'
clock pins is given below for balancing at the chip level.

===========  ======  =======================  ========  ========  ========
Clock        Corner  Sinks                    Mean      Min       Max
===========  ======  =======================  ========  ========  ========
``clk``      SS      top registers (2,518)    306.5 ps  265.5 ps  342.4 ps
``clk``      SS      tile clock pins (8)      152.5 ps  148.2 ps  157.8 ps
``clk``      SS      bank clock pins (8)      213.0 ps  206.6 ps  221.0 ps
``clk``      FF      top registers            188.2 ps  165.6 ps  221.7 ps
``clk``      FF      tile clock pins          98.7 ps   93.9 ps   104.0 ps
``clk``      FF      bank clock pins          133.8 ps  129.7 ps  140.5 ps
``fab_clk``  SS      top registers (595)      110.5 ps  108.8 ps  112.4 ps
``fab_clk``  FF      top registers            66.1 ps   64.4 ps   68.3 ps
===========  ======  =======================  ========  ========  ========

Every row was timed on the ECO top's final netlist and SPEF by ``scripts/clock_arrivals.tcl``, one corner a session,
with the constraints' 5% derate and the edge at the pin given below. Each figure lies midway between a register's
early and late arrival, as the constraints count it. The tile's own registers come the tile's insertion delay after
its clock pin, 153.3 ps at SS and 92.8 ps at FF (the tile's final netlist and SPEF at the edge that its tree is built
for), so on average 305.8 ps at SS and 191.5 ps at FF. The banks are clocked ahead of the registers around them on
purpose, to give their 50 ps hold time room, and the 133 registers behind the coefficient port's inputs one tree
stage ahead of the rest, which spares their hold buffers. The earliest top registers are those.

Every functional port of the block is registered by the top's own registers, and the port budgets count from their
mean arrival. The chip should therefore balance the neighbours' registers against 306.5 ps (SS) and 188.2 ps (FF) on
``clk``, and against 110.5 ps (SS) and 66.1 ps (FF) on ``fab_clk``. The Liberty views carry the spread of all sinks
as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on both clock pins, with the derates applied.

The constraints drive every input, the clocks included, from ``BUFx2_ASAP7_75t_R``. Into the pins' own load this
gives the following edges (late transition, timed on release 1.1's layout, whose clock pins drive the same root
buffers), with which the block was timed:

===========  =======  =======
Pin          SS       FF
===========  =======  =======
``clk``      20.6 ps  11.1 ps
``fab_clk``  25.6 ps  13.9 ps
===========  =======  =======

A slower edge delays every sink alike, by about 7 ps at SS and 5 ps at FF for a 60 ps edge (from the Liberty
tables), and was not timed otherwise. We suggest keeping the edge at both pins within 60 ps at TT, the sign-off limit
for a register's clock pin. The ``max_transition`` of 319 ps on the clock pins of the Liberty views is only the range
of their tables.

The constraints assume 27 ps of uncertainty for setup and 8 ps for hold on both clocks in both modes, and an on-chip
variation of 5% early and late on cells and nets (10% on the banks). Any jitter of the chip's clock source beyond
that uncertainty is not covered by the block's timing, and the skew between the block and its neighbours is the
chip's to budget.

Port budgets
------------

Every input and output is constrained against the mean clock arrival of the top's registers, not against the clock
pin. The neighbour's side of each interface gets the budget below, with a minimum delay of 0 ps. Each input is driven
from ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF, so a longer wire on the chip's side needs its own buffer
beside the pin.

============================  ===============================  ===========  ========  ===================
Interface                     Ports                            Clock        Outside   Share of the period
============================  ===============================  ===========  ========  ===================
coefficient port              ``coef_*``                       ``clk``      578 ps    65.0% of 888.89 ps
estimate and status streams   ``est_*``, ``sts_*``             ``fab_clk``  900 ps    45% of 2,000 ps
scan, functional mode         ``scan_in``, ``scan_out`` 0-35   ``clk``      222.2 ps  25%
scan, functional mode         ``scan_in``, ``scan_out`` 36     ``fab_clk``  500 ps    25%
scan, shift mode              ``scan_in``, ``scan_out``        both         4,000 ps  40% of 10 ns
============================  ===============================  ===========  ========  ===================

The budget is the same for inputs and outputs. The coefficient and stream ports keep their functional budgets in the
shift mode. The resets have no budget (see Resets), and ``scan_en`` is held constant in each mode, so no path from it
is timed.

A maximum input delay of 578 ps means that data launched at one clock edge must reach the pin no later than 578 ps
after that edge reaches the block's registers. The minimum of 0 ps means that it must not change before the edge
reaches them. An output delay of 578 ps leaves the block 310.9 ps, its own uncertainty included, so the neighbour
gets 578 ps from the edge at the block's registers to the next edge at its own. A worked example for the coefficient
port, with an edge at the ``clk`` pin at 0 ps:

=================================================  ========================  ==========
Event                                              SS                        FF
=================================================  ========================  ==========
the edge reaches the top's registers (mean)        306.5 ps                  188.2 ps
``coef_rd_data`` for the next edge at the pin by   306.5 + 578 = 884.5 ps
``coef_rd_data`` held at the pin until at least                              188.2 ps
``coef_wr_data`` at the pin by                     306.5 + 310.9 = 617.4 ps
the next edge reaches the top's registers          1,195.4 ps                1,077.1 ps
=================================================  ========================  ==========

A neighbour balanced to 306.5 ps at SS thus has 578 ps for its clock-to-output and the wire to the pin, and 578 ps
for ``coef_wr_data`` to reach its registers in time for their setup. Where the chip clocks the neighbour later than
the block, the neighbour's output budget shrinks by the difference and its input budget grows by it. The hold
margins move the other way: the block's inputs gain the difference and the neighbour's inputs lose it. The streams
work alike on ``fab_clk``, with inputs at the pin by 110.3 + 900 = 1,010.3 ps and outputs by 110.3 + 1,100 =
1,210.3 ps at SS, and no change before 66.1 ps at FF.

The hand-off SDC replaces the mean arrival by one named register clock pin (``-reference_pin``), the register nearest
the mean at every corner, so a timer that reads ``pie_top_func.sdc`` sees the same budgets.

Resets
------

Both resets are asynchronous and active low. Each is synchronized into both clock domains inside the block, so both
clocks must run while a reset is asserted. Assertion and release need no timing relation to either clock. The
constraints bound only the block's own path from the pin to the first synchronizer stage (888.89 ps, and 10 ns in
the shift mode).

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Alone, it clears
   * - ``rst_n``
     - north, x = 104.272
     - 32 ``clk`` cycles (28.4 ns)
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

Scan is full and each chain stays inside its level. The chain lengths come from the scan check of the tile's placed
layout at 88f7239 and of the ECO's final netlist.

=====================  ===========  ==================  ==============================================
Chains (ports)         Clock        Flops               Contents
=====================  ===========  ==================  ==============================================
0 to 31 (``4t + c``)   ``clk``      832, 800, 822, 822  chain c of tile t, with no flop of the top
32, 33, 34, 35         ``clk``      548, 662, 760, 548  the top's core-clock flops
36                     ``fab_clk``  595                 the top's fabric-clock flops
=====================  ===========  ==================  ==============================================

Each level's chains hold whole clock-gate domains where their sizes allow. ECO 1's fifteen flops are in chains 33
(ten) and 34 (five). The block holds 29,321 scan flops in 37 chains, the longest of 832. ``scan_en`` is 1 while the chains shift and 0
otherwise, and it also enables the clock gates. The shift mode (``pie_top_shift.sdc``) runs both clocks at 10 ns and
gives the tester 40% of the period on the scan ports. No chain crosses between the clocks, so the tester may shift
both at that rate in any phase. Because ``scan_en`` is untimed in both modes, the chip should change it only while
both clocks are stopped.

Power
-----

The supply pins are vertical M9 straps over the full height of the core, from y = 2.151 to 304.839 um. Each ``VDD``
strap lies 1.0 um east of a ``VSS`` strap (the final DEF and abstract at 88f7239).

=======  =====  ======  ======  =======  =========================  =========================
Net      Layer  Straps  Width   Pitch    First strap (x, um)        Last strap (x, um)
=======  =====  ======  ======  =======  =========================  =========================
``VSS``  M9     10      1.6 um  21.6 um  6.76 to 8.36               201.16 to 202.76
``VDD``  M9     9       1.6 um  21.6 um  9.36 to 10.96              182.16 to 183.76
=======  =====  ======  ======  =======  =========================  =========================

The static IR drop was measured with every M9 strap held at the supply along its whole length. The chip should feed
every strap, best from above along its length, because a feed at the strap ends alone adds the drop along 300 um of
M9. The chip's own grid adds its drop to the block's.

============================  ================  ================  =======
Static IR drop (of 0.70 V)    VDD               VSS               Limit
============================  ================  ================  =======
top level                     1.227% (8.59 mV)  1.316% (9.21 mV)  2%
inside a tile                 0.436% (3.05 mV)  0.348% (2.44 mV)  1%
whole block, worst sum        1.75%                               3%
============================  ================  ================  =======

The block draws 112.2 mW at TT on the sign-off workload in the functional mode, of which 56.5 mW is counted in the
tiles and 49.6 mW in the banks. A tile draws 7.06 mW in its own run. The figures come from the release run of
commit a6a07c3 (``runs/15-release-1.2.rst``; ``runs/signoff.csv``, ``pie_top_eco1`` and ``pie_tile``), and the
rails' drops from that run's voltage files of the ir check, since the IR drop is not recorded in
``runs/signoff.csv``. The recovery took 0.7 mW off the block's power (``runs/14-recovery.rst``) and raised the
tile's drop, whose VDD rail is now its worse one, from 0.364% to 0.436%. The top's rails read as before, since the
banks draw most of the top's current. The worst sum adds the worse rail of the top to that of a tile.

Banks
-----

The eight banks are ``fakeram_256x64`` macros, which have a typical timing view only and no layout. The constraints
read that view at every corner and derate it by 10% instead of 5%, to cover the slow and fast corners. Every figure
that rests on the banks is therefore an estimate: their paths in the SS and FF views, their power (the view's and a
set 3 mW a macro) and their share of the IR drop, whose worst points lie at banks 0 and 3. In ``pie_top.gds`` the
cell ``fakeram_256x64`` is empty, and the chip must merge the memory's own layout under that name.

Hand-off files
--------------

``make handoff`` writes the set of release 1.3 to ``build/handoff``, one folder a level. It holds the top of ECO 2,
which the metal-only ECO stage made on the top of ECO 1, and the tile with spare cells. The sets of earlier releases
are built at their own commits.

Both levels carry groups of spare cells (``spare_gNN_*``, 16 groups in the tile and 14 in the top) for later
metal-only fixes. Their inputs are tied low through the group's tie cell and their outputs are open, so the chip
sees them only as leakage and, for each group's flop, a clock pin on ``clk``. ECO 2 uses three of the top's
spares.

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
To time the block alone at SS from the hand-off set, run ``sta -exit -no_init`` in the set's folder on:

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
Liberty tables:

.. code-block:: tcl

   read_liberty pie_top/pie_top_slow.lib
   read_verilog chip.v
   link_design chip
   create_clock -name clk -period 888.89 [get_ports clk]
   set_propagated_clock [all_clocks]
   report_clock_latency -include_internal_latency

Known limits and open items
---------------------------

- Bank timing and power rest on the SRAM's typical view only, and so does the banks' share of the IR drop. These
  figures are estimates (see Banks).
- The IR drop was measured with the top's M9 supply pins as ideal sources. No bump map of the chip was available to
  model the grid above the block.
- The P = 1 build is simulated at the top only by the core integration bench, not by the sign-off bench, which runs
  at the built size P = 2.
- Six mutants of the top's draws survive: 19 and 25 of the draw over all modules, and 91, 99, 100 and 108 of the
  control draw, and seven of the tile's (1, 6, 18, 93, 95, 96 and 98). None of them can change the ports. The run
  records "Top mutants: three survivors answered by the bench" and "Clean sign-off and the worst paths" (section
  Mutant survivors) give the reasons.
- The edge of the nets into and over the tiles is held to 200 ps by the tile's views and checked by the project's
  edge check, against crosstalk from the tiles' wires that no timing run models. The bound rests on a random sum of
  the couplings and on the extraction rules (the plan, section Edges over the tiles), not on a noise analysis.
