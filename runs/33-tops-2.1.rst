Both tops on the recovered tiles: seeds, the grade's neck, timing and hold agreement
====================================================================================

Both tops keep their synthesized netlists, floorplans and pins; only the tiles' views (timing, latency, the result
pins' stronger drivers) change under them, so every stage from placement on runs again and the top's tree is
balanced on the tiles' new insertion delay. The tile keeps release 1.3's core through a setting of its own level
now: the first build of the recovered 1.125 GHz tile sized its core from its smaller cell area (66.64 x 66.69 um),
which would have moved every tile in the top, and it was rebuilt at 67.392 x 67.5 um with its LEF pins equal to
release 2.0's before any top was measured.

Routing at three placement seeds
--------------------------------

``make strip``, ``make seeds``, ``make strip-1250`` and ``make seeds-1250`` route each top's tree database globally
afresh (first route), read the route stage's incremental route, and route the whole layout after the ECO stage
afresh from the stage's saved database (R25, R33). Each cell gives the tightest area's use of what detailed routing
can fill and the gcell edges over capacity:

======================  ===============  ===============  ===================  =========================
Top, seed               First route      Incremental      After the ECO stage  Release 2.0
======================  ===============  ===============  ===================  =========================
1.125 GHz, 1 (kept)     95%, 0           95%, 0           95%, 0               96 / 96 / 96%
1.125 GHz, 2            94%, 0           94%, 0           94%, 0               95 / 95 / 96%
1.125 GHz, 3            95%, 0           95%, 0           96%, 0               97 / 97 / 97%
1.25 GHz, 1 (kept)      100%, 0          100%, 0          101%, 0              96 / 95% / not measured
1.25 GHz, 2             98%, 0           98%, 0           99%, 0               99 / 99% / not measured
1.25 GHz, 3             97%, 0           97%, 0           96%, 0               96 / 96% / not measured
======================  ===============  ===============  ===================  =========================

Release 2.0's 1.25 GHz top was release 1.5's layout, whose whole layout after the ECO was not routed afresh.
The ECO stage's own route, over the nets that it routes again, reads 2 to 11% at every seed. In the 1.125 GHz top
the tightest areas lie in the gaps between the bank columns and the tiles (x = 131 to 136 um and 68 to 73 um),
where the tiles' pins climb. The 1.25 GHz top keeps release 2.0's placement settings, and its seed 1 reaches 100%
at the strip's north neck (below); the target of under 100% is missed there, with no gcell edge over.

The 1.25 GHz top's north neck
-----------------------------

With release 2.0's placement settings, the 1.25 GHz top on the new tiles reached 100% in its first, incremental and
fresh routes at seed 1, at x = 98.0 to 100.3 um, y = 181.3 to 183.5 um: the strip between the bank columns beside
bank row 1's read pins, where M7 was full and M5 and M3 at 99% and 97% over 16 gcells, with no gcell edge over.
Of the 142 nets through that area 55 are the loader's and the port's write words and 33 bank read words, and a
10 x 8 um window around it held 177 cells with 817 signal pins (10.2 per um2), mostly the read selects' OA22 and
OA331 cells. The 1.125 GHz top, with the same floorplan and netlist, stays at 95%. Three changes were tried from
the same floorplan, each through global route at the three seeds and measured the same way:

================================================================  =============  =============  =============
Change (1.25 GHz top)                                             Seed 1         Seed 2         Seed 3
================================================================  =============  =============  =============
none (release 2.0's settings, kept)                               100%           98%            96%
north bank rows turned over (the plan's named lever)              101%           not run        not run
routing estimate 0.70                                             92%            100%           90%
routing estimate 0.70, neck capped at 60% density                 95%            92%            95%
================================================================  =============  =============  =============

Turning the north rows over moves their write pins into the neck (101%, with 12 ps less setup at global route). A
lower routing estimate spreads crowded cells, but at seed 2 the read selects then crowded the neck further north
(y = 186 um, 100% and 102% after the ECO). Capping the neck's cell density for global placement (x = 92 to 106 um,
y = 166 to 194 um, removed before the legalizer; 70% gave 92 to 95% too, and 50% left a register over a tile) met
the routing target at all three seeds, but the placement that it gives lengthened the top's clock tree (the
tree builder's latency 184 to 354 ps, against 154 to 310 ps with the kept settings). The coefficient port's early registers then came up to 70 ps before the registers' mean at SS
(``read_ready_q``, ``capture_valid_q``), and sign-off's port window (40 ps) failed. Tapping those two leaves one
level up instead of two left the read-data inputs +22.0 ps of setup against their 520 ps budget, and tapping every
early leaf one level up left +8.7 ps, both under the project's +30 ps, because the later capture clock draws hold
buffers onto the inputs. The 1.25 GHz top therefore keeps release 2.0's settings, and its seed-1 routes at 100% stay
an open item: the area is 2.3 x 2.2 um, no gcell edge is over, and detailed routing closes it without a violation.

ECO margins, hold agreement and sign-off
----------------------------------------

``make check-hold-agreement`` and ``make check-hold-agreement-1250`` compare the flow's hold at FF with sign-off's on
the final layouts. On the 1.125 GHz top the worst gap within 15 ps of slack moved to 4.21 ps (a scan input of
``tile_rst_n[7]``, flow +10.65 ps, sign-off +6.43 ps, on the first layout), so its ECO stage keeps 10 ps; the
1.25 GHz top's gap is 1.78 ps and it keeps 7 ps. The banks' data inputs agree within -0.60 to -0.02 ps (139 inputs)
and within -0.04 to +0.04 ps on the 1.25 GHz top (209 inputs). Both checks pass.

Sign-off of the 1.25 GHz top first failed its electrical check: 25 scan-enable pins of bank 3's registers at up to
331 ps against 320 ps at SS, on a net that the flow never timed, since the constraints hold ``scan_en`` low. Its ECO
stage now repairs the routed wires with the scan enable's case analysis lifted and 20% of margin on every edge limit
(15 nets routed again); 10% without the case lifted changed nothing.

======================================  ==================  ==================
Record sign-off run                     1.125 GHz           1.25 GHz
======================================  ==================  ==================
tile verdict                            PASS, 27 passed     PASS, 27 passed
top verdict (faults 14 of 14)           PASS, 30 passed     PASS, 30 passed
tile setup / hold                       +46.5 / +8.7 ps     +31.1 / +8.5 ps
top setup / hold                        +78.8 / +6.0 ps     +57.8 / +5.2 ps
flat setup / hold                       +46.5 / +6.2 ps     +31.1 / +5.9 ps
top with tiles, power at TT             105.57 mW           116.74 mW
release 2.0                             113.98 mW           125.63 mW
worst edge into or over tiles, SS       188.4 ps            191.6 ps
IR drop, top + tile                     1.323% + 0.228%     1.469% + 0.316%
project checks failed (of 24, both)     0                   0
======================================  ==================  ==================

The worst edges are on result nets whose routed wire degrades the edge by about 70 ps (tile 6's ``res_data[62]`` on
the 1.125 GHz top, 31.2 fF, 115 ps at the tile's pin and 188.4 ps at the sink). The tile's pins keep their 149.7 ps
limit; the top's wires took more than the 35 ps that release 2.0's layouts showed, so the 185 ps target is missed
on both tops.
