Release 1.5
===========

Release 1.5 is commit 41f658d: release 1.3's four levels at 1.125 GHz and the 1.25 GHz grade's tile, built again
from the same sources, and the grade's top with the read-select tree, the bank stack opened at its middle and its
routed parasitics from sign-off's extractor (``runs/23-strip-measure.rst``, ``runs/24-hold-agreement.rst``,
``runs/25-strip-fixes.rst``). The release run cloned the repository afresh beside the locked copy, with an empty
``build/``, and ran ``make signoff THREADS=14 SIGNOFF_ARGS=--release``, which rebuilt every level from synthesis to
GDS in about 10 minutes, applied both ECOs and signed off the two lines side by side (each tile at six threads,
then its tops at four threads each); then ``make handoff THREADS=8``. The signoff target took 158 minutes
(9,470 s), the project's checks about the last 60 of them. The working tree stayed clean. Two earlier starts of the
release run were stopped in their first 15 minutes, the first because the hand-off sets would have named release
1.4, the second because the grade's hold agreement check would not have run (its build folder lost to a line
break); both were fixed in commits before 41f658d.

The final DEFs of release 1.3's four levels and of the grade's tile are byte for byte those of release 1.4's release
run (pie_tile ``a7017ba8794b``, pie_top ``f74c091151a3``, pie_top_eco1 ``26a32b9964a3``, pie_top_eco2
``0988c8e06e0a``, pie_tile_1250 ``3460e60cd248``, the first 12 digits of each SHA-256), and that of the grade's top
(``7ca040812e24``) is the one that its record run signed off. The figures that the release compares were written
to ``runs/signoff.csv`` by those record runs.

Verdicts::

    SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pie_top_eco1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pie_top_eco2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pie_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    39 passed, 0 failed

The lock check compared the locked copy at every level, and the record check every recorded figure (18 of 18 at the
grade's top). The grade top's sign-off gave setup +57.8 ps at SS (``coef_rd_valid`` to
``u_coef_port.read_ready_q``) and hold +6.9 ps at FF (``u_bank3.data_q[46]``, scan in).

The project's checks (``make signoff-scripts``), from the run's log, for the grade::

    PASS scan shift build/flow/pie_top_1250/final.v: 37 chains, 4736 bits shifted through unchanged; scan flops:
         3128 in the level's own netlist, 3113 on the chains, 15 spare flops off them
    PASS control outputs known, RTL of build/grade/src/rtl: no unknown at 399 clk and 177 fab_clk edges after reset
    PASS SLVT share build/flow/pie_top_1250/final.v: 2.8% (454 of 15973 cells, 240 spares left out), limit 28%
    PASS flat timing: worst setup 38.9 ps, worst hold 8.5 ps over 2 modes and 2 corners
    PASS IR drop sum: top 1.467% + tile 0.308% = 1.774% (limit 3%)
    PASS edge check: worst edge 191.0 ps (func_slow), limit func 200 ps, shift 200 ps, over 6 runs
    PASS census targets: 2 of 2 met
    PASS accumulate loop build/flow/pie_tile_1250/final.v: 160 of 160 accumulator registers loop back to
         themselves, worst slack 53.1 ps at SS
    PASS fetch latency, RTL of build/grade/src/rtl: 4 edges from the bank request register to the element operand
         register over 128 paths (limit 5)
    bank data inputs: 98, gap -0.05 to +0.03 ps
    routed hold margin: 5 + 1.10 ps, rounded up: 7 ps
    HOLD AGREEMENT PASS

The flat timing's shuffle paths at SS: reads +125.4 ps and writes +100.5 ps, with hold +89.3 and +82.7 ps at FF, with
no exception. The release levels' checks gave the figures of release 1.3 and 1.4 (flat +43.0 / +8.4 and +7.8 ps, IR
sum 1.630%, edge 169.2 ps, census 7 of 7, accumulate +83.3 ps, fetch latency 4 edges).

``make handoff THREADS=8`` then built both sets in 5 minutes, each with its constraints read back on the flow's
parasitics (func setup / hold): the 1.125 GHz set (``build/handoff``) tile +35.6 / +9.2 ps and top +45.3 / +9.2 ps,
as in release 1.4, and the 1.25 GHz set (``build/handoff-1250``, manifest ``release 1.5``, ``grade 1.25 GHz, clk
800 ps``) tile +32.6 / +9.5 ps and top +57.6 / +6.8 ps. ``signoff lock`` passed in the release clone.

CI (``env -i ... bash .ci/run`` with an empty HOME) on a clean clone of 78f3c8a, which builds the same layouts as
41f658d, gave 24 passed, 0 failed in 30 minutes, beside a sign-off run.

Not checked here: crosstalk timing; bank timing and power rest on the banks' typical view; the DRC deck ran on a
draw of windows as in earlier releases; a spare flop in use.
