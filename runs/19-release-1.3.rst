Release 1.3
===========

Release 1.3 is commit 94bfd8a: the spare cells at both levels, ECO 1 applied again on the top with spares, and
ECO 2 in the metal layers only on the ECO 1 top. The release run cloned the repository afresh beside the locked
copy, with an empty ``build/``, and ran ``make signoff THREADS=14 SIGNOFF_TOP_THREADS=5 SIGNOFF_ARGS=--release``,
which rebuilt every level from synthesis to GDS, applied both ECOs and signed off the tile and then the three tops
side by side; then ``make handoff THREADS=8``. The signoff target took 127 minutes (7,613 s) while a CI run of
the same commit shared the machine for its first 30 minutes. The working tree stayed clean.

The figures that the release compares were written to ``runs/signoff.csv`` by record runs of the same layouts at
the same commit (``--record``, which the release bars do not allow in the same run): the tile's full run, then the
three tops' full runs side by side, each SIGNOFF PASS.

Verdicts::

    SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pie_top_eco1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pie_top_eco2: 32 passed; not applicable: antenna, rebuilt
    24 passed, 0 failed

The lock check compared the locked copy at every level, and the record check every recorded figure (power of the
ECO tops 113.35 mW, recorded as 113.34 and 113.35).

==================================  ===========  ===========  ===========  ===========
Figure (sign-off)                   pie_tile     pie_top      ECO 1 top    ECO 2 top
==================================  ===========  ===========  ===========  ===========
setup WNS at SS                     +42.9 ps     +79.7 ps     +78.0 ps     +53.4 ps
hold WNS at FF                      +8.6 ps      +8.4 ps      +7.8 ps      +7.8 ps
power at TT (tops with the tiles)   7.2055 mW    113.32 mW    113.35 mW    113.35 mW
cells added, removed, moved                                   105, 48, 0   0, 0, 0 (and 0 resized)
nets routed again                                             236          8
==================================  ===========  ===========  ===========  ===========

The project's checks (``make signoff-scripts``), from the run's log::

    PASS flat timing: worst setup 43.0 ps, worst hold 8.4 ps over 2 modes and 2 corners           (pie_top)
    PASS flat timing: worst setup 43.0 ps, worst hold 7.8 ps over 2 modes and 2 corners           (ECO 1, ECO 2)
    PASS IR drop sum: top 1.316% + tile 0.315% = 1.630% (limit 3%)
    PASS edge check: worst edge 169.2 ps (func_slow), limit func 200 ps, shift 200 ps, over 6 runs
    PASS SLVT share build/flow/pie_tile/final.v: 6.6% (1139 of 17199 cells, 256 spares left out), limit 28%
    PASS SLVT share build/flow/pie_top_eco2/final.v: 0.9% (141 of 15285 cells, 224 spares left out), limit 28%
    PASS scan shift build/flow/pie_top_eco2/final.v: 37 chains, 4736 bits shifted through unchanged; scan flops:
         3127 in the level's own netlist, 3113 on the chains, 14 spare flops off them
    pie_top_eco2 spares: 224 of 16 kinds, none among the buffers; 3 in use (inv4 1, nand0 1, oa 1)
    pass pie_top_eco2 flow-added buffers and inverters 3,799, at most 6,000
    pass pie_top_eco2 hold buffers 331, at most 600
    pass pie_tile hold buffers on scan paths 85, at most 407
    pass pie_tile hold buffers 443, at most 1,191
    PASS census targets: 7 of 7 met

Census against release 1.2 (flow-added buffers and inverters, spares apart; release 1.2's from
``15-release-1.2``): ECO top 3,890 to 3,799, top hold buffers 307 to 331, tile 1,715 to 1,801, tile hold buffers
369 to 443 (52 to 85 on scan paths), tile clock tree 374 to 408. The hold buffers rose with the 9 ps margin of the
routed repairs, the tile's tree with the 16 spare flops that it now reaches.

Power at TT by group (tile, sign-off's instance power), against release 1.2: clock network 1.362 to 1.420 mW,
registers 2.691 to 2.748, logic 2.349 to 2.364, flow buffers 0.602 to 0.585, hold buffers 0.057 to 0.065, spares
0.023 mW (0.3%); leakage 0.044 to 0.038 mW. At the top, the spares take 0.020 mW of the top's own cells, 0.20 mW
with the tiles' (0.18% of 113.32 mW).

The run used ``SIGNOFF_TOP_THREADS=5`` for each of the three tops and 14 threads for the tile. The hand-off set of
release 1.3 (the ECO 2 top and the tile) was built by ``make handoff`` after the run, in 2.5 minutes, with its constraints read back on the flow's parasitics (func setup / hold: tile +35.6 / +9.2 ps, top +45.3 / +9.2 ps).

Not checked here: crosstalk timing; bank timing and power rest on the banks' typical view; the DRC deck ran on a
draw of windows as in earlier releases; a spare flop in use.
