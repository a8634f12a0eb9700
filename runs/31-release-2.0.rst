Release 2.0
===========

Release 2.0 is commit 6aa0ba0: the fold of both ECOs and the read-select tree into one RTL, the 1.125 GHz top laid
out afresh with the opened bank stack and fresh spares, and the 1.25 GHz grade and both tiles as release 1.5 built
them (``runs/27-fold.rst`` to ``runs/30-hold-agreement-2.0.rst``). The release run cloned the repository afresh beside
the locked copy, with an empty ``build/``, and ran ``make signoff THREADS=14 SIGNOFF_ARGS=--release``, which rebuilt
the four levels from synthesis to GDS and signed off the two lines side by side (each tile, then its top, at seven
threads each); then ``make handoff THREADS=8``. The signoff target took 87 minutes, the project's checks about
the last 27 of them. The working tree stayed clean.

The four final DEFs are byte for byte those that the record runs signed off: pie_tile ``a7017ba8794b`` and
pie_tile_1250 ``3460e60cd248`` (both release 1.5's), pie_top ``63b593290e2d`` and pie_top_1250 ``7ca040812e24``
(release 1.5's), the first 12 digits of each SHA-256.

Verdicts::

    SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pie_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top_1250: 31 passed; not applicable: frozen, antenna, rebuilt
    24 passed, 0 failed

Each top's faults check planted the 14 bugs of the configuration fields (``PASS faults 14 of 14``), the lock check
compared the locked copy at every level, and the record check every recorded figure (17 of 17 at each tile, 18 of 18
at each top). The 1.125 GHz top's sign-off gave setup +59.4 ps at SS (``coef_rd_valid`` to
``u_coef_port.read_ready_q``) and hold +7.8 ps at FF (``est_data[33]`` into the estimate FIFO), power 113.98 mW at
TT with the tiles.

The project's checks (``make signoff-scripts``), from the run's log, for the 1.125 GHz grade::

    PASS scan shift build/flow/pie_top/final.v: 37 chains, 4736 bits shifted through unchanged; scan flops: 3131 in
         the level's own netlist, 3113 on the chains, 18 spare flops off them
    PASS control outputs known, RTL of rtl: no unknown at 399 clk and 177 fab_clk edges after reset
    PASS SLVT share build/flow/pie_top/final.v: 4.7% (756 of 16002 cells, 288 spares left out), limit 28%
    PASS flat timing: worst setup 43.0 ps, worst hold 7.4 ps over 2 modes and 2 corners
    PASS IR drop sum: top 1.321% + tile 0.315% = 1.636% (limit 3%)
    PASS edge check: worst edge 194.9 ps (func_slow), limit func 200 ps, shift 200 ps, over 6 runs
    PASS census targets: 4 of 4 met
    PASS accumulate loop build/flow/pie_tile/final.v: 160 of 160 accumulator registers loop back to themselves,
         worst slack 83.3 ps at SS
    PASS fetch latency, RTL of rtl: 4 edges from the bank request register to the element operand register over
         128 paths (limit 5)
    HOLD AGREEMENT PASS

The census gave 4,079 flow-added buffers and inverters and 311 hold buffers at the top (release 1.2's targets 6,000
and 600). The flat timing's shuffle paths at SS: reads +158.6 ps and writes +169.8 ps, with hold +100.4 and +64.4 ps
at FF, with no exception. The grade's checks gave release 1.5's figures (flat +38.9 / +8.5 ps, IR sum 1.774%, edge
191.0 ps, accumulate +53.1 ps, hold agreement within -0.05 to +0.03 ps at the banks).

``make handoff THREADS=8`` then built both sets in 4.5 minutes, each with its constraints read back on the flow's
parasitics (func setup / hold): the 1.125 GHz set (``build/handoff``, manifest ``release 2.0``, ``grade 1.125 GHz,
clk 888.89 ps``, the tile and ``pie_top``) tile +35.6 / +9.2 ps and top +59.5 / +7.8 ps, and the 1.25 GHz set
(``build/handoff-1250``) tile +32.6 / +9.5 ps and top +57.6 / +6.8 ps, as in release 1.5. Each manifest names
commit 6aa0ba0 as clean. ``signoff lock`` passed in the release clone.

CI (``env -i ... bash .ci/run`` with an empty HOME) on a clean clone of 8bd0bef gave 16 passed and 1 failed in 19.5
minutes beside a sign-off run: the placed top's scan shift, whose trace did not pass a clock inverter on a chain.
``e7434d3`` fixed the trace, and the step then passed on the same clone.

Not checked here: crosstalk timing; bank timing and power rest on the banks' typical view; the DRC deck ran on a
draw of windows as in earlier releases; a spare flop in use; a reset of the configuration registers (none added).
