The 1.25 GHz grade's top
========================

The grade's top is release 1.3's RTL with both ECOs (ECO 2's patched copy of the sources), synthesized afresh with
``constraints/pie_top_1250_func.sdc`` (800 ps, coefficient port 520 ps) and laid out by the release's stage scripts
on the grade's tile, in release 1.3's floorplan (``make gds-top-1250``, seven or eight threads). Synthesis gave
11,545 cells besides the tiles and banks (release 1.3's top: 11,416), 7.1% of them SLVT. Each trial below was
judged at global route, on the stage's first route (right after the tree) and its incremental route (after the
repairs on the routed wires), which the flow fails on when any gcell edge is over capacity.

Spare groups
------------

The first run never ended: the spare placement looped on ``tile_rst_n[4]``, which global placement had left over a
tile, 25 um from any row, so the group put beside it on the nearest row never brought it within reach. A register
over a macro now counts from the nearest row, where legalization puts it, and a register that only rows narrower
than 8 um reach (one between a tile's pins and a bank) gets its group at the middle of such a row. Two placement
draws ended the flow with ``register tile_rst_n[4] is 39.0 um from the nearest row`` before that second rule. The
stage fails, and no longer loops, where no row reaches a register.

The groups follow release 1.3's rule (a 35 um grid over the registers' span, and a group beside every register left
over 25 um from one). On the grade's placement that gives 19 groups of 16 cells (304 spares), 5 of them beside
registers, and the farthest register is 24.7 um from a group. The three groups nearest the fabric registers
(``spare_g00``, ``spare_g01`` and ``spare_g14``) clock their flop on ``fab_clk``. One trial placed the groups at
release 1.3's 14 sites instead (t5 below).

Overflow in the centre
----------------------

With the release's settings the first route left 7 gcell edges over the adjusted capacity and the incremental route
2, all in the strip between the two bank columns, between x = 95 and 110 um and y = 144 and 170 um::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (107.2, 163.0) (109.4, 165.3) um: 104% of what detailed routing can fill
    FLOW ERROR: the incremental global route leaves 2 gcell edges over capacity

Release 1.3's top reports the same spot as its tightest, at 103%, with no edge over. In the 10 x 8 um around the
centre, 88 of 202 cells are the shuffle's OA332 and OA331 selects, and the nets through the edges over are the
selects' controls, which fan out to the write selects of two bank rows 50 um apart (for example ``net2911``, 15
loads at y = 144 and 196 um), with the scan enable's tree and the selects' own inputs. Each trial changed one thing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over, first / last route
     - Tightest
     - Flow after the tree, setup SS / hold FF
   * - t0
     - release settings: bins 0.60, routing target 0.85
     - 7 / 2
     - 104%
     - +12.8 / +5.2 ps
   * - t1
     - routing target 0.80
     - 4 / 4
     - 102%
     - +27.5 / +6.1 ps
   * - t2
     - t1 and a free site beside the 7- and 8-input gates
     - 18 / 14
     - 103%
     - +14.3 / +5.3 ps
   * - t3
     - bins 0.50
     - 1 / 1
     - 103%
     - +35.7 / +5.1 ps
   * - t4
     - bins 0.45
     - 0 / 0
     - 103%
     - +19.5 / +5.1 ps
   * - t5
     - t4 with the groups at release 1.3's 14 sites
     - 4 / 0
     - 103%
     - +49.5 / +5.5 ps
   * - t6
     - t5 with bins 0.40
     - 10 / 7
     - 103%
     - +43.9 / +5.5 ps
   * - t7
     - t5 with bins 0.50, and the strip's 44 clock nets without the tree's double spacing
     - 5 / 3
     - 103%
     - +31.1 / +5.7 ps
   * - t8
     - t7 and 100 rounds of the router against overflow
     - 5 / 3
     - 103%
     - as t7
   * - t9
     - t8 without the group at the centre
     - 15 / 11
     - 103%
     - not read
   * - t10
     - t8 with a placement blockage of 40% over the centre
     - 5 / 1
     - 103%
     - not read
   * - t11
     - t8 with the placer's seed 2
     - 0 / 1
     - 105%
     - not read
   * - t12
     - t5 with bins 0.50 and a fifth, not a quarter, of M5 to M7 reserved (with seed 2: 0 / 0)
     - 1 / 2
     - 107%
     - not read
   * - t13
     - t5 with bins 0.50 and seeds 2, 3, 4 and 5
     - 1 / 1; placement stopped twice (spare reach); 4 / 6
     - 101 to 105%
     - not read
   * - t14
     - t5 with bins 0.50 and the swollen cells' density capped at 0.70 (with seed 2: 1 / 1)
     - 4 / 4
     - 103%
     - as t3

None of them moved the centre off 103% of what detailed routing can fill, and the edges over came and went by one
track with each change, with no trend in any setting. We kept t4, release 1.3's settings with bins of 0.45, which
routes with none in both routes, and left the release's routing reserve, clock rules and seed as they are. The
trials t7 to t14 ran in copies of the working tree and were not kept. The centre's margin stays an open item: a
small change to the top's netlist or placement can bring an edge back.

Hold at the banks' inputs
-------------------------

Sign-off of the kept layout met setup with +44.5 ps at SS, but hold at FF came out at +4.9 ps, under the grade's
+5 ps goal, on the data inputs of bank 5 (``u_bank5.data_q[53]`` to the macro), where the flow's final report gave
+9.1 ps for the level. The gap between the flow's and sign-off's extraction there, 4.2 ps, is wider than the 3.24 ps
that the routed repairs' 9 ps margin allows for. The grade's ECO stage on the routed database
(``flow/pie_top_1250/eco.tcl``) now keeps 11 ps. It padded the short paths and routed 96 nets again, with no
overflow in its incremental route, and sign-off then read +7.0 ps at the same bank (``u_bank5.data_q[56]``). The
first sign-off run was stopped once the hold figure was known, so its other checks were not read.

Result
------

The kept layout (t4, built again from the committed scripts, with the same result) with the ECO at 11 ps reports at
the flow's final stage::

    slow setup_wns 46.5 setup_tns 0.0 hold_wns 27.3
    fast setup_wns 138.4 setup_tns 0.0 hold_wns 11.0
    routed: setup WNS 46.5 ps, hold WNS 7.0 ps, 0 slew, 0 capacitance, 0 fanout violations
    eco: 96 nets changed and were routed again

Its sign-off's worst setup path at SS in each class of path (``timing/func/SS/sta.tsv``), with the coefficient
port's paths also counted against release 1.3's 578 ps, which takes 58 ps from each:

=============================  ==========  ====================================================================
Class                          Slack       Worst path
=============================  ==========  ====================================================================
coefficient port inputs        +44.5 ps    ``coef_rd_data[19]`` to ``u_coef_port.read_beat_q[19]``, -13.5 ps at
                                           578 ps
core registers                 +56.4 ps    ``u_sequencer.result_role_bank[1][0]`` to
                                           ``u_coef_port.write_beat_q[103]``
coefficient port outputs       +75.4 ps    ``u_coef_port.write_beat_q[106]`` to ``coef_wr_data[106]``, +17.4 ps
                                           at 578 ps
into the tiles' pins           +87.5 ps    ``u_sequencer.u_schedule.stage[2][13]`` to ``u_tile1/bc_data[16]``
from the tiles' pins           +110.7 ps   ``u_tile6/res_data[8]`` to ``u_bank4.data_q[8]``
into the banks                 +376.7 ps   ``u_bank7.valid_q`` to ``u_bank7.u_macro/ce_in``
from the banks                 +510.1 ps   ``u_bank5.u_macro/rd_out[28]`` to ``u_bank5.read_data[28]``
stream ports                   +739.1 ps   ``est_valid`` to the estimate FIFO
=============================  ==========  ====================================================================

The coefficient port's inputs keep the release's early clock tap (one tree stage ahead of the leaves, which spares
the hold buffers on their 133 registers), since at 520 ps they keep +44.5 ps, over the project's +30 ps. At 578 ps
they would miss by 13.5 ps, which the chip can weigh from the integration notes. No lever of the plan's list was
needed at the top beyond the grade's synthesis at 800 ps.

SLVT is 6.0% of the top's cells with the spares left out (release 1.3: 0.9%).
