Release 1.2
===========

The release run was made in a fresh clone of commit a6a07c3 with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` rebuilt the recovered tile and top from the committed sources, applied ECO 1 to the top and ran the
sign-off command under its release bars on ``pie_tile``, ``pie_top`` and ``pie_top_eco1``, with the record check
against ``runs/signoff.csv``, then the project's checks on both tops. It took 130 minutes (7,776 s) while a CI run
and a flat timing run shared the machine for the first half hour; ``make handoff`` took 3.4 minutes. The working
tree stayed clean. The clone had no locked copy beside it, so the lock check was not applicable there; ``signoff
lock`` in the working tree gives ``LOCK PASS``::

    SIGNOFF PASS pie_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       10 of 10 items passed, 142 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 266 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pie_top_eco1: 31 passed; not applicable: lock, antenna, rebuilt
    PASS flat timing: worst setup 33.5 ps, worst hold 6.4 ps over 2 modes and 2 corners
    PASS IR drop sum: top 1.316% + tile 0.436% = 1.751% (limit 3%)
    PASS edge check: worst edge 176.5 ps (func_slow), limit func 200 ps, shift 200 ps, over 6 runs
    PASS scan shift build/flow/pie_top_eco1/final.v: 37 chains, 4736 bits shifted through unchanged
    PASS census targets: 5 of 5 met
    17 passed, 0 failed

The recorded figures are those of the record runs on the same layouts (``14-recovery``), and every one was met
again. The goals of the three configurations hold setup at SS to at least 30 ps, hold at FF to at least 5 ps and the
power at TT below release 1.1's at each level, besides the outline goals and ECO 1's bounds.

=================================  ================  ================  ================
Figure (this run)                  pie_tile          pie_top           pie_top_eco1
=================================  ================  ================  ================
setup WNS, func, SS / FF           +33.5 / +247.7    +93.5 / +175.7    +91.9 / +174.9
hold WNS, func, SS / FF            +15.3 / +6.5      +20.9 / +6.4      +20.9 / +6.4
setup WNS, shift, SS               +3,822.0          +5,493.4          +5,491.6
power at TT                        7.0603 mW         112.208 mW        112.224 mW
IR drop                            0.436%            1.316%            1.316%
clock slew at TT, worst            29.9 ps           31.6 ps           31.6 ps
placed cells                       17,115            15,320            15,379
=================================  ================  ================  ================

ECO 1 on the recovered top: cells added 107, removed 48, moved 0, resized 0, nets routed again 346 (bounds 136, 48,
0 and 500), 38 commit words checked by the bench run ``config_change``, and every planted bug of the new fields
caught. The flow's own count of rerouted nets was 313; sign-off counts 346 against the recovered top's final DEF.

The project's checks on both tops, with sign-off's parasitics of this run:

=================================  ==========================  ==========================
Check                              pie_top                     pie_top_eco1
=================================  ==========================  ==========================
flat timing, setup / hold          +33.5 / +6.4 ps             +33.5 / +6.4 ps
shuffle paths, setup / hold        >= +177.0 / >= +58.4 ps     >= +176.0 / >= +58.4 ps
edge into or over a tile           176.5 / 139.2 / 131.5 ps    176.5 / 139.2 / 132.4 ps
(SS / TT / FF)
IR drop sum                        1.751%                      1.751%
SLVT share                         1.1%                        1.1% (tile 10.0%)
scan shift                         37 chains, 4,736 bits       37 chains, 4,736 bits
=================================  ==========================  ==========================

The flat setup of +33.5 ps is the tile's own worst path and the flat hold of +6.4 ps the top's, from
``u_coef_port.capture_valid_q`` into ``tile_rst_n[0]``'s scan input. Every shuffle path is a single-cycle path with
no exception, read at both corners. The census check read 3,890
flow-added buffers and inverters and 307 hold buffers on the ECO top, and 52 hold buffers on the tile's scan paths
of 369 in all.

Hand-off set
------------

``make handoff`` wrote release 1.2's set in ``build/handoff/``. Its manifest begins::

    release 1.2
    commit a6a07c3eb75531f99d25b248f61f74482cbea15e (clean)
    pie_top: the top of ECO 1, made by the ECO stage on release 1.2's recovered top, from build/flow/pie_top_eco1
    pie_tile: release 1.2's recovered tile, from build/flow/pie_tile

Each SDC was read back in a fresh timer session on its level's netlist and SPEF (the flow's parasitics):

======================  ========================  ========================
Level, mode             read-back, setup / hold   sign-off, setup / hold
======================  ========================  ========================
pie_tile, func          +27.4 / +5.5 ps           +33.5 / +6.5 ps
pie_tile, shift         +3,822.0 / +6.1 ps        +3,822.0 / +6.5 ps
pie_top (ECO), func     +93.2 / +7.9 ps           +91.9 / +6.4 ps
pie_top (ECO), shift    +5,486.5 / +8.2 ps        +5,491.6 / +6.4 ps
======================  ========================  ========================

Skipped or unchecked
--------------------

- As for release 1.1: the layout database is the layout tool's own format; ASAP7 has no LVS deck, so sign-off
  traced metal and vias to the cells' pins; the DRC deck ran on a draw of windows (131 of the top's 651); power
  comes from a run without cell delays; bank timing and power are estimates from the SRAM's typical view.
- The integration notes' timing examples were not tried on this set, and the clock-tree-path range of the new views
  was not read for the notes.
- The global route's final report shows no overflow; after the repairs, the incremental route leaves one gcell edge
  one track over (22 of 21) in the center column, as release 1.1 left one (28 of 27). Detailed routing cleared it,
  and sign-off's routing check passed.
