Release 1.1
===========

The release run was made in a fresh clone of commit 545a651 with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` rebuilt release 1.0's tile and top from the committed sources, applied ECO 1 to the rebuilt top and
ran the sign-off command under its release bars on ``pie_tile``, ``pie_top`` and ``pie_top_eco1``, with the record
check against ``runs/signoff.csv``, then the project's checks on both tops. It took 101 minutes (6,083 s) while a CI
run shared the machine; ``make handoff`` took 3 minutes. The working tree stayed clean::

    SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       10 of 10 items passed, 103 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 171 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pie_top_eco1: 32 passed; not applicable: antenna, rebuilt
    PASS flat timing: worst setup 32.3 ps, worst hold 5.9 ps over 2 modes and 2 corners
    PASS IR drop sum: top 1.315% + tile 0.364% = 1.678% (limit 3%)
    PASS scan shift build/flow/pie_top_eco1/final.v: 37 chains, 4736 bits shifted through unchanged
    PASS control outputs known, RTL of build/eco/src/rtl: no unknown at 399 clk and 177 fab_clk edges after reset
    PASS control outputs known, netlist build/flow/pie_top_eco1/synth/pie_top.v: no unknown at 399 clk and 177 fab_clk edges after reset
    PASS SLVT share build/flow/pie_top_eco1/final.v: 13.0% (2786 of 21438 cells), limit 28%
    PASS flat timing: worst setup 32.3 ps, worst hold 4.3 ps over 2 modes and 2 corners
    PASS IR drop sum: top 1.315% + tile 0.364% = 1.678% (limit 3%)
    14 passed, 0 failed

The first flat-timing and IR lines are release 1.0's top, the second ones the ECO top's. Every figure of the three
reports equals the recorded one: the tile and release 1.0's top those of commit 88f7239, the ECO top those of commit
988741b (``runs/11-eco1.rst``). The record check of the ECO top compared 17 figures.

============================================  =========================  ================
Figure (this run)                             ECO 1 top                  bound
============================================  =========================  ================
setup WNS, func, at SS / TT / FF              +69.5 / +143.4 / +173.9    0
hold WNS, func, at SS / TT / FF               +22.2 / +13.1 / +4.3       0
setup / hold WNS, shift, worst corner         +5,460.0 / +4.3            0
flat setup / hold with the tiles              +32.3 / +4.3 ps            0
``frozen``: ports, pins, pin order,           0 changes each
outline, placement, clock tree, M8, V8, M9
cells added / removed / moved / resized       90 / 48 / 0 / 0            136 / 48 / 0
nets routed again                             294                        500
``bench_config_commits``                      38                         at least 38
placed cells                                  21,438
IR drop (sum with the tile)                   1.315% (1.678%)            2% (3%)
SLVT share                                    13.0%                      28%
============================================  =========================  ================

The flat setup of +32.3 ps is the tile's own path, as in release 1.0; the flat hold of +4.3 ps is the ECO top's
scan path into ``u_sequencer.result_xh[1]``, which its own sign-off reads at the same value (``runs/11-eco1.rst``,
Result). The flat run of the ECO commit had read setup +26.2 ps from an older tile report; this run reads the tile
with its sign-off parasitics.

Hand-off set
------------

``make handoff`` wrote release 1.1's set in ``build/handoff/``, with the files of release 1.0's set
(``runs/10-release.rst``) for each level. Its manifest begins::

    release 1.1
    commit 545a65161ca82139547c5296af79a55933780ba6 (clean)
    pie_top: the top of ECO 1, made by the ECO stage on release 1.0's routed top, from build/flow/pie_top_eco1
    pie_tile: release 1.0's tile, from build/flow/pie_tile

and notes that the ECO top's sign-off report read seven files of the set as they are: the top's DEF and GDS and the
tile's GDS, LEF and three timing views.

Each SDC was read back in a fresh timer session on its level's netlist and SPEF, as for release 1.0:

======================  ========================  ========================
Level, mode             read-back, setup / hold   sign-off, setup / hold
======================  ========================  ========================
pie_tile, func          +26.2 / +6.0 ps           +32.3 / +5.9 ps
pie_tile, shift         +3,813.1 / +8.2 ps        +3,812.4 / +5.9 ps
pie_top (ECO), func     +60.3 / +5.1 ps           +69.5 / +4.3 ps
pie_top (ECO), shift    +5,461.7 / +5.2 ps        +5,460.0 / +4.3 ps
======================  ========================  ========================

The read-back runs on the flow's parasitics, sign-off on its own extraction, which reads the ECO top's worst setup
path 9.2 ps better and its worst hold path 0.8 ps worse. The top's shift-mode hold in sign-off is the functional
scan path above, which sign-off times in every mode.

Skipped or unchecked
--------------------

- As for release 1.0: the layout database is the layout tool's own format; ASAP7 has no LVS deck, so sign-off traced
  metal and vias to the cells' pins; the DRC deck ran on a draw of windows (131 of the top's 651); power comes from a
  run without cell delays; bank timing and power are estimates from the SRAM's typical view.
- The integration notes' timing examples were not tried on this set.
- The run took longer than release 1.0's 39 minutes because a third sign-off ran and a CI run shared the cores; the
  figures do not depend on the load.
