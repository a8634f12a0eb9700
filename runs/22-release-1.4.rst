Release 1.4
===========

Release 1.4 is commit 0795330: release 1.3's four levels at 1.125 GHz, built again from the same sources, and the
1.25 GHz grade's tile and top (``runs/20-grade-tile.rst``, ``runs/21-grade-top.rst``). The release run cloned the
repository afresh beside the locked copy, with an empty ``build/``, and ran ``make signoff THREADS=14
SIGNOFF_ARGS=--release``, which rebuilt every level from synthesis to GDS in 17 minutes, applied both ECOs and
signed off the two lines side by side (each tile at six threads, then its tops at four threads each); then ``make
handoff THREADS=8``. The signoff target took 171 minutes (10,282 s), with the project's checks its last 60, while a CI run of the same commit shared the machine for
its first 22 minutes. The working tree stayed clean.

The final DEFs of release 1.3's four levels are byte for byte those of release 1.3's release run, and those of the
grade's two levels those of the record runs. The figures that the release compares were written to
``runs/signoff.csv`` by release 1.3's record runs for its levels and by the grade's record runs at 7a2ac66's
layouts.

Verdicts::

    SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pie_top_eco1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pie_top_eco2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pie_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    37 passed, 0 failed

The lock check compared the locked copy at every level, and the record check every recorded figure (17 of the
grade's tile, 18 of its top).

The project's checks (``make signoff-scripts``), from the run's log, for the grade::

    PASS scan shift build/flow/pie_top_1250/final.v: 37 chains, 4736 bits shifted through unchanged; scan flops:
         3132 in the level's own netlist, 3113 on the chains, 19 spare flops off them
    PASS SLVT share build/flow/pie_tile_1250/final.v: 6.9% (1185 of 17228 cells, 256 spares left out), limit 28%
    PASS SLVT share build/flow/pie_top_1250/final.v: 6.0% (933 of 15585 cells, 304 spares left out), limit 28%
    PASS flat timing: worst setup 38.9 ps, worst hold 7.0 ps over 2 modes and 2 corners
    PASS IR drop sum: top 1.456% + tile 0.308% = 1.764% (limit 3%)
    PASS edge check: worst edge 179.5 ps (func_slow), limit func 200 ps, shift 200 ps, over 6 runs
    PASS census targets: 2 of 2 met
    PASS accumulate loop build/flow/pie_tile_1250/final.v: 160 of 160 accumulator registers loop back to
         themselves, worst slack 53.1 ps at SS
    PASS fetch latency, RTL of build/eco2/src/rtl: 4 edges from the bank request register to the element operand
         register over 128 paths (limit 5)

The release levels' checks gave the figures of release 1.3 (flat +43.0 / +8.4 and +7.8 ps, IR sum 1.630%, edge
169.2 ps, census 7 of 7), and the new checks on them: accumulate loop +83.3 ps at SS, fetch latency 4 edges.

``make handoff THREADS=8`` then built both sets in 6 minutes, each with its constraints read back on the flow's
parasitics (func setup / hold): the 1.125 GHz set (``build/handoff``, manifest ``grade 1.125 GHz, clk 888.89 ps``)
tile +35.6 / +9.2 ps and top +45.3 / +9.2 ps, and the 1.25 GHz set (``build/handoff-1250``, ``grade 1.25 GHz, clk
800 ps``) tile +32.6 / +9.5 ps and top +44.7 / +10.7 ps. ``signoff lock`` passed in the release clone.

Not checked here: crosstalk timing; bank timing and power rest on the banks' typical view; the DRC deck ran on a
draw of windows as in earlier releases; a spare flop in use.
