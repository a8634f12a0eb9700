Athi-PIE releases
=================

Every release of Athi-PIE is one commit whose clean rebuild, from a fresh clone with an empty ``build/``, gives
SIGNOFF PASS at every level under the sign-off command's release bars (``--release``) and passes the project's own
checks. A release is rebuilt by checking out its commit and running the make targets given in its section. The newest
release comes first.

Release 2.1
-----------

Release 2.1 is commit ``054b8f7``. It recovers the tile's power at both grades (the plan, section Power recovery of
the tile; ``runs/32-tile-power.rst``): 13 more clock gates on the tile's row tags, rounding, result and column-load
pin registers, a clock tree of small leaves, and result pins sized for the tops' worst routed result net. Warm tones
of one index take the earlier result inside the engine, by a forward of the running tone's last result words or a
copy of an undrained result bank, so a range of one tone takes 1,043 cycles a tone at two iterations in both store
formats instead of 1,444 and 1,572 (the plan, section Sequencer and ordering; ``runs/35-warm-forward.rst``). Both
tops are laid out again on that RTL and the new tiles, in release 2.0's floorplans and with its pins; the 1.25 GHz
top sizes its early coefficient-port registers into sign-off's port window, and its ECO stage keeps 12 ps of hold.
The interface specification and integration notes state the status path's nine words and the reset rules as the
design has them.

A run from a fresh clone with an empty ``build/``, beside the locked copy, gave SIGNOFF PASS for ``pie_tile``
(28 passed), ``pie_top`` (31), ``pie_tile_1250`` (28) and ``pie_top_1250`` (31) under the release bars, with the
lock and every recorded figure compared, and rebuilt the four layouts byte for byte as their record runs had them.
The project's checks passed on both grades (24 passed, 0 failed), and ``make handoff`` built both hand-off sets
(``runs/36-release-2.1.rst``). The figures below come from that run and the record runs of the same layouts; the
commits after ``054b8f7`` add records and documents only.

+-----------------------------------+---------------------------+---------------------------+-------------------+
| Figure                            | 1.125 GHz grade           | 1.25 GHz grade            | Target            |
+===================================+===========================+===========================+===================+
| Setup WNS at SS: tile / top / flat| +46.5 / +76.4 / +46.5 ps  | +31.1 / +57.9 / +31.1 ps  | at least +30 ps   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Hold WNS at FF: tile / top / flat | +8.7 / +8.3 / +6.5 ps     | +8.5 / +6.5 / +7.0 ps     | at least +5 ps    |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Coefficient port, worst input /   | at 578 ps: +77.7 /        | at 520 ps: +58.5 /        | met               |
| output (flow parasitics)          | +114.1 ps                 | +94.0 ps                  |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Shuffle, flat: read / write at SS | +180.7 / +182.2 ps        | +123.9 / +116.6 ps        | one cycle, no     |
|                                   |                           |                           | exception         |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Tone time at two iterations       | 1,043 cycles (cold 1,024) | 1,043 cycles (cold 1,024) | at most 1,200     |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| SLVT share, tile / top            | 7.6% / 1.9%               | 11.8% / 12.3%             | 28%               |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Placed cells: tile / top / all    | 16,843 / 17,118 / 151,862 | 16,624 / 17,555 / 150,547 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Spare groups: tile / top          | 16 / 13                   | 16 / 11                   | 1 to 2% of placed |
|                                   |                           |                           | cells             |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Global-route overflow, first /    | 0 / 0 / 0; tightest area  | 0 / 0 / 0; tightest area  | 0, under 100%     |
| incremental / after the ECO       | 93% / 93% / 91%           | 92% / 92% / 94%           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Buffers at the top, flow-added /  | 3,891 / 404               | not counted               | 6,000 / 600       |
| hold                              |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| IR drop, top + tile               | 1.319% + 0.228% = 1.547%  | 1.462% + 0.316% = 1.777%  | 2% + 1%, 3%       |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Edge into or over a tile          | 149.8 ps                  | 150.3 ps                  | 185 ps, at most   |
|                                   |                           |                           | 200 ps            |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Accumulate loop, worst slack at   | +80.0 ps                  | +51.1 ps                  | one cycle         |
| SS                                |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Power at TT: tile / top with      | 6.1617 / 105.74 mW        | 6.8032 / 117.07 mW        | tile at most 90%  |
| tiles (estimate)                  |                           |                           | of release 2.0's  |
+-----------------------------------+---------------------------+---------------------------+-------------------+

To rebuild release 2.1, check out ``054b8f7`` and run ``make signoff`` and then ``make handoff``.

Release 2.0
-----------

Release 2.0 is commit ``6aa0ba0``. It is the block's next base-layer version after release 1.3's metal ECOs, with
four levels: ``pie_tile`` and ``pie_top`` at 1.125 GHz and ``pie_tile_1250`` and ``pie_top_1250`` at 1.25 GHz.
ECO 1 and ECO 2 are in the base RTL, model, bench and vectors, and the read selects are built as a tree, so both
grades build from one ``rtl/``; ``make equiv-fold`` proves both tops' synthesized netlists equal to release 1.5's
1.25 GHz top sources (``runs/27-fold.rst``). The 1.125 GHz top is laid out afresh with the bank stack opened by
40.5 um at its middle and the placer's settings of the 1.25 GHz top: its tightest routing area is 96% of what
detailed routing can fill in the first and incremental routes and over the whole layout after the ECO stage, and
95% and 97% at placement seeds 2 and 3, where release 1.5's 1.125 GHz top stood at 103% (``runs/28-top-seeds.rst``).
It gets 18 fresh spare groups, five with their flop on ``fab_clk``, and, as the 1.25 GHz top since release 1.5, is
timed in the flow on the extractor that sign-off uses; the flow's hold at the banks is within 0.6 ps of sign-off's on
both tops (``runs/30-hold-agreement-2.0.rst``). Slack by path class is in ``runs/29-path-classes.rst``. Both tiles and
the 1.25 GHz top rebuild byte for byte from release 1.5. The ECO levels' planted bugs are faults of both tops.

The levels ``pie_top_eco1`` and ``pie_top_eco2`` and their patches, configurations and make targets are retired.
Release 1.5 (``41f658d``) is the last commit that builds them: check it out and run ``make signoff`` and
``make handoff`` as its section says.

A run from a fresh clone with an empty ``build/``, beside the locked copy, gave SIGNOFF PASS for ``pie_tile``
(28 passed), ``pie_top`` (31), ``pie_tile_1250`` (28) and ``pie_top_1250`` (31) under the release
bars, with the lock and every recorded figure compared. The project's checks passed on both grades (24 passed, 0 failed), and
``make handoff`` built both hand-off sets (``runs/31-release-2.0.rst``). The figures below come from that run of commit
``6aa0ba0``; the commits after it add records and documents only.

+-----------------------------------+---------------------------+---------------------------+-------------------+
| Figure                            | 1.125 GHz grade           | 1.25 GHz grade            | Target            |
+===================================+===========================+===========================+===================+
| Setup WNS at SS: tile / top / flat| +42.9 / +59.4 / +43.0 ps  | +38.9 / +57.8 / +38.9 ps  | at least +30 ps   |
|                                   | (release 1.5: +53.4 top)  |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Hold WNS at FF: tile / top / flat | +8.6 / +7.8 / +7.4 ps     | +8.8 / +6.9 / +8.5 ps     | at least +5 ps    |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Coefficient port, worst input /   | at 578 ps: +61.5 /        | at 520 ps: +58.1 /        | met               |
| output (flow parasitics)          | +116.8 ps                 | +100.2 ps                 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Shuffle, flat: read / write at SS | +158.6 / +169.8 ps        | +125.4 / +100.5 ps        | one cycle, no     |
|                                   |                           |                           | exception         |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| SLVT share, tile / top            | 6.6% / 4.7%               | 6.9% / 2.8%               | 28%               |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Placed cells: tile / top / all    | 17,455 / 16,290 / 155,930 | 17,484 / 16,213 / 156,085 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Spare groups: tile / top          | 16 / 18 (5 flops on       | 16 / 15 (5 flops on       | 1 to 2% of placed |
|                                   | ``fab_clk``)              | ``fab_clk``)              | cells             |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Global-route overflow, first /    | 0 / 0 / 0; tightest area  | 0 / 0 / 0; tightest area  | 0, under 100%     |
| incremental / after the ECO       | 96% / 96% / 96%           | 96% / 95%                 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Buffers at the top, flow-added /  | 4,079 / 311               | 3,944 flow-added          | 6,000 / 600       |
| hold                              |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| IR drop, top + tile               | 1.321% + 0.315% = 1.636%  | 1.467% + 0.308% = 1.774%  | 2% + 1%, 3%       |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Edge into or over a tile          | 194.9 ps                  | 191.0 ps                  | at most 200 ps    |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Accumulate loop, worst slack at   | +83.3 ps                  | +53.1 ps                  | one cycle         |
| SS                                |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Power at TT: tile / top with      | 7.2055 / 113.98 mW        | 7.9056 / 125.63 mW        | stated            |
| tiles (estimate)                  |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+

The 1.125 GHz block draws 0.63 mW more than release 1.5's (113.35 mW): 0.44 mW in the top's own cells (765 more
placed cells, among them four more spare groups, the read-select tree and the repairs of the longer bank wires) and
0.2 mW in the banks. The 1.25 GHz figures are release 1.5's, since its layouts are the same.

To rebuild release 2.0, check out ``6aa0ba0`` and run ``make signoff`` and then ``make handoff``.

Release 1.5
-----------

Release 1.5 is commit ``41f658d``. It keeps release 1.3's four levels at 1.125 GHz and the 1.25 GHz grade's tile,
whose final layouts it builds bit for bit, and gives the grade's top routing margin at the middle of its bank stack
(the plan, section Routing margin at the shuffle's centre). A measurement of release 1.4's grade top at global route
put the cause on the read side: the three 8:1 read selects met all 512 read words at the stack's middle, where their
own wiring filled the vertical layers on top of about 900 nets that cross the middle in any case
(``runs/23-strip-measure.rst``). The grade's top now builds its read selects as a tree (``rtl/pie_top_1250.patch``,
shown equal in function to release 1.4's grade RTL), opens the bank stack by 40.5 um at its middle and holds the
placer's routing estimate to 0.75, which takes the router's tightest area from 103% to 96% and 95% of what detailed
routing can fill, and 99% and 96% at two other placement seeds (``runs/25-strip-fixes.rst``). Its routed parasitics
come from the extractor that sign-off uses, so the flow's hold at the banks' inputs agrees with sign-off's within
0.05 ps, and the ECO on the routed wires keeps 7 ps instead of 11 ps (``runs/24-hold-agreement.rst``).

A run from a fresh clone with an empty ``build/``, beside the locked copy, gave SIGNOFF PASS for ``pie_tile`` (28
passed), ``pie_top`` (30), ``pie_top_eco1`` (32), ``pie_top_eco2`` (32), ``pie_tile_1250`` (28) and
``pie_top_1250`` (30) under the release bars, with the lock and every recorded figure compared. The project's
checks passed on both grades (39 passed, 0 failed), and ``make handoff`` built both hand-off sets (``runs/26-release-1.5.rst``).
The figures below come from that run of commit ``41f658d``; the commits after it add records and documents only. The
1.125 GHz column and the grade's tile are those of release 1.4.

+-----------------------------------+---------------------------+---------------------------+-------------------+
| Figure                            | 1.125 GHz grade           | 1.25 GHz grade            | Target            |
+===================================+===========================+===========================+===================+
| Setup WNS at SS: tile / top /     | +42.9 / +53.4 / +43.0 ps  | +38.9 / +57.8 / +38.9 ps  | at least +30 ps   |
| flat (ECO 2 top for 1.125 GHz)    |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Hold WNS at FF: tile / top / flat | +8.6 / +7.8 / +7.8 ps     | +8.8 / +6.9 / +8.5 ps     | at least +5 ps    |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Coefficient port, worst input /   | at 578 ps: met            | at 520 ps: +57.8 /        | met               |
| output                            |                           | +100.6 ps                 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Shuffle, flat: read / write at SS | no exception              | +125.4 / +100.5 ps        | one cycle, no     |
|                                   |                           |                           | exception         |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| SLVT share, tile / top            | 6.6% / 0.9%               | 6.9% / 2.8%               | 28%               |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Placed cells: tile / top / all    | 17,455 / 15,525 / 155,165 | 17,484 / 16,213 / 156,085 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Spare groups: tile / top          | 16 / 14                   | 16 / 15 (5 flops on       | 1 to 2% of placed |
|                                   |                           | ``fab_clk``)              | cells             |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Global-route overflow, first /    | 0 / 0                     | 0 / 0 / 0; tightest area  | 0, under 100%     |
| incremental / ECO route           |                           | 96% / 95%                 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| IR drop, top + tile               | 1.316% + 0.315% = 1.630%  | 1.467% + 0.308% = 1.774%  | 2% + 1%, 3%       |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Edge into or over a tile          | 169.2 ps                  | 191.0 ps                  | at most 200 ps    |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Accumulate loop, worst slack at   | +83.3 ps                  | +53.1 ps                  | one cycle         |
| SS                                |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Power at TT: tile / top with      | 7.2055 / 113.35 mW        | 7.9056 / 125.63 mW        | stated            |
| tiles (estimate)                  |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+

The grade top's worst edge rose from 179.5 ps to 191.0 ps, on the tiles' ``res_data`` nets at SS, 9 ps under the
limit; its cause was not traced. The top's leakage is 1.058 mW of the 125.63 mW.

To rebuild release 1.5, check out ``41f658d`` and run ``make signoff`` and then ``make handoff``. The first builds
and signs off all six levels, the second both hand-off sets.

Release 1.4
-----------

Release 1.4 is commit ``0795330``. It adds the 1.25 GHz grade, ``pie_tile_1250`` and ``pie_top_1250`` with ``clk``
at 800 ps and the coefficient port at 520 ps, beside release 1.3's four levels at 1.125 GHz, whose final layouts it
builds bit for bit (the plan, section Speed grade 1.25 GHz). The grade's top is release 1.3's RTL with both ECOs,
synthesized afresh, and its tile is the release's RTL. Both are synthesized at 800 ps and laid out by the release's
flow in release 1.3's floorplan, the top with bins of 0.45 and an ECO on the routed wires that keeps 11 ps of hold
(``runs/20-grade-tile.rst``, ``runs/21-grade-top.rst``). The findings of the review of release 1.3 are fixed: this
history holds the releases' own tables, the integration notes give release 1.4's figures for both grades, and the
top's spare picture rings the spares that ECO 2 used.

A run from a fresh clone with an empty ``build/``, beside the locked copy, gave SIGNOFF PASS for ``pie_tile`` (28
passed), ``pie_top`` (30), ``pie_top_eco1`` (32), ``pie_top_eco2`` (32), ``pie_tile_1250`` (28) and
``pie_top_1250`` (30) under the release bars, with the lock and every recorded figure compared. The project's checks
passed on both grades (37 passed, 0 failed), and ``make handoff`` built both hand-off sets
(``runs/22-release-1.4.rst``). The final DEFs of release 1.3's levels are those of release 1.3. The figures below
come from that run of commit ``0795330``; the commits after it add records and documents only.

+-----------------------------------+---------------------------+---------------------------+-------------------+
| Figure                            | 1.125 GHz grade           | 1.25 GHz grade            | Target            |
+===================================+===========================+===========================+===================+
| Setup WNS at SS: tile / top /     | +42.9 / +53.4 / +43.0 ps  | +38.9 / +44.5 / +38.9 ps  | at least +30 ps   |
| flat (ECO 2 top for 1.125 GHz)    |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Hold WNS at FF: tile / top / flat | +8.6 / +7.8 / +7.8 ps     | +8.8 / +7.0 / +7.0 ps     | at least +5 ps    |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Coefficient port, worst input /   | at 578 ps: met            | at 520 ps: +44.5 /        | met               |
| output                            |                           | +75.4 ps                  |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| SLVT share, tile / top            | 6.6% / 0.9%               | 6.9% / 6.0%               | 28%               |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Placed cells: tile / top / all    | 17,455 / 15,525 / 155,165 | 17,484 / 15,889 / 155,761 |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Spare groups: tile / top          | 16 / 14                   | 16 / 19 (3 flops on       | 1 to 2% of placed |
|                                   |                           | ``fab_clk``)              | cells             |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Global-route overflow, first /    | 0 / 0                     | 0 / 0                     | 0                 |
| incremental route                 |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| IR drop, top + tile               | 1.316% + 0.315% = 1.630%  | 1.456% + 0.308% = 1.764%  | 2% + 1%, 3%       |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Edge into or over a tile          | 169.2 ps                  | 179.5 ps                  | at most 200 ps    |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Accumulate loop, worst slack at   | +83.3 ps                  | +53.1 ps                  | one cycle         |
| SS                                |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+
| Power at TT: tile / top with      | 7.2055 / 113.35 mW        | 7.9056 / 125.39 mW        | stated            |
| tiles (estimate)                  |                           |                           |                   |
+-----------------------------------+---------------------------+---------------------------+-------------------+

Against release 1.3 with its dynamic power scaled by 1.25 / 1.125 and its leakage and the banks' standby kept
apart, the grade's tile takes 7.9056 mW against 8.0019 mW (dynamic 7.867 against 7.964 mW, leakage 0.0386 against
0.0378 mW) and its top with the tiles 125.39 mW against 125.79 mW (dynamic 124.02 against 124.43 mW, static 1.371
against 1.356 mW, of which the banks' standby is 1.031 mW in both). The top's power is an estimate, since the banks
have a typical view only.

To rebuild release 1.4, check out ``0795330`` and run ``make signoff`` and then ``make handoff``. The first builds
and signs off all six levels, the second both hand-off sets.

Release 1.3
-----------

Release 1.3 is commit ``94bfd8a``. Both levels carry spare cells, ECO 1 is carried onto the top with spares, and ECO 2
is a metal-only change on that top, after which the configuration-good status word (code 0x7) carries the
configuration that it accepts (``iterations`` in bits 3:0, ``warm_start`` in bit 4, ``store_xh`` in bit 5, the
interface specification, section Status words).

Spare groups of 16 cells stand on a grid over the registers' area of each level (the plan, section Spare cells). A
group holds a scan flop on the clock, inverters and buffers of two drives, NAND, NOR, AND-OR, OR-AND, an AO22 as the
2:1 select, XOR and tie cells, all LVT. ECO 2 connects three of the top's spares and routes only the nets that change.
No cell is added, removed, moved or resized, and sign-off's frozen check finds the base layers and every layer from V5
up unchanged (``runs/18-eco2.rst``).

Both findings of the review of release 1.2 are fixed. The routed repairs keep 9 ps of hold, from the worst gap
measured near the margin between the flow's and sign-off's extraction, and the top's last global route, the
incremental one included, reports no overflow (``runs/17-findings.rst``).

A run from a fresh clone with an empty ``build/``, beside the locked copy, gave SIGNOFF PASS for ``pie_tile`` (28
passed), ``pie_top`` (30), ``pie_top_eco1`` (32) and ``pie_top_eco2`` (32) under the release bars, with the lock and
every recorded figure compared, and the project's checks passed (24 passed, 0 failed). ``make handoff`` then built the
release 1.3 set (``runs/19-release-1.3.rst``). The figures below come from that run of commit ``94bfd8a`` and equal
those that the record runs wrote to ``runs/signoff.csv`` at the same commit. The counts come from the census of its
layouts. The commits after ``94bfd8a`` up to release 1.4's grade add records and documents only.

+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Figure                            | Release 1.2            | Release 1.3                       | Target            |
+===================================+========================+===================================+===================+
| Verdicts: tile, top, ECO 1 top,   | SIGNOFF PASS (three    | SIGNOFF PASS, all four (28, 30,   | SIGNOFF PASS      |
| ECO 2 top                         | levels)                | 32, 32 passed)                    |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Project checks                    | 17 passed, 0 failed    | 24 passed, 0 failed               | all pass          |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Setup WNS at SS: tile / top /     | +33.5 / +93.5 / +91.9  | +42.9 / +79.7 / +78.0 / +53.4 /   | at least +30 ps   |
| ECO 1 / ECO 2 / flat              | / n/a / +33.5 ps       | +43.0 ps                          |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Hold WNS at FF: tile / top /      | +6.5 / +6.4 / +6.4 /   | +8.6 / +8.4 / +7.8 / +7.8 /       | at least +5 ps    |
| ECO 1 / ECO 2 / flat              | n/a / +6.4 ps          | +7.8 ps                           |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Spare cells: tile / top           | none                   | 256 in 16 groups (4 x 4, 16.5 um) | 1 to 2% of placed |
|                                   |                        | / 224 in 14 groups (35 um grid    | cells             |
|                                   |                        | and 3 beside registers)           |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Spares' share of placed cells,    |                        | 1.5%, 11.4 um / 1.4%, 24.3 um     | about 25 um       |
| farthest register                 |                        |                                   |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Spares' area / power at TT: tile  |                        | 27.3 um2, 0.023 mW / 23.9 um2,    | stated            |
| / top's own                       |                        | 0.020 mW (0.20 mW, 0.18%, with    |                   |
|                                   |                        | the tiles' spares)                |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Power at TT: tile / top with      | 7.0603 / 112.208 /     | 7.2055 / 113.324 / 113.35 /       | stated against    |
| tiles (estimate) / ECO 1 / ECO 2  | 112.224 mW / n/a       | 113.35 mW                         | 1.2               |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Top flow-added buffers and        | 3,890                  | 3,799                             | at most 6,000     |
| inverters (ECO 2 top, spares      |                        |                                   |                   |
| apart)                            |                        |                                   |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Top hold buffers (ECO 2 top)      | 307                    | 331                               | at most 600       |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Tile hold buffers on scan paths / | 52 / 369               | 85 / 443                          | at most 407 /     |
| in all                            |                        |                                   | fewer than 1.1's  |
|                                   |                        |                                   | 1,192             |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Placed cells: tile / ECO top /    | 17,115 / 15,379 /      | 17,455 / 15,525 / 155,165 (spares |                   |
| all                               | 152,299                | included)                         |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| ECO 1: cells added, removed,      | 107, 48, 0, 346        | 105, 48, 0, 236                   | at most 136, 48,  |
| moved, nets routed again          |                        |                                   | 0, 500            |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| ECO 2: cells added, removed,      |                        | 0, 0, 0, 0, 8                     | 0, 0, 0, 0, at    |
| moved, resized, nets routed again |                        |                                   | most 10 (the      |
|                                   |                        |                                   | record's bound,   |
|                                   |                        |                                   | at most 300)      |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| ECO 2: spares used, masks changed |                        | one INVx4, one NAND2x1, one       | metal only        |
|                                   |                        | OA21x2 (group 2), M1 to M5 and V1 |                   |
|                                   |                        | to V4                             |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| ECO 2 bench run ``config_words``, |                        | 72 words matched, 7 of 7 caught   | every word, each  |
| planted bugs                      |                        |                                   | bug caught        |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Global-route overflow, first /    | 0 / one gcell edge one | 0 / 0                             | 0                 |
| incremental route                 | track over             |                                   |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| IR drop, top (sum with the tile)  | 1.316% (1.751%)        | 1.316% (1.630%)                   | 2% (3%)           |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| SLVT share, tile / top (spares    | 10.0% / 1.1%           | 6.6% / 0.9%                       | 28%               |
| left out)                         |                        |                                   |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Worst edge into or over a tile    | 176.5 / 139.2 /        | 169.2 ps worst (SS)               | at most 200 ps    |
| (SS / TT / FF)                    | 132.4 ps               |                                   |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+
| Scan chains                       | 37 at the top, 4 a     | the same, every chain shifted, 16 | 1,000 flops       |
|                                   | tile                   | and 14 spare flops off the chains |                   |
+-----------------------------------+------------------------+-----------------------------------+-------------------+

The tile's power rose by 0.145 mW (2.1%). Its clock network took 0.058 mW of that (the tree reaches 16 more flops, 408
clock buffers against 374), its registers 0.057 mW, the spares 0.023 mW and hold buffers 0.008 mW, while the flow's
buffers fell by 0.017 mW and leakage fell from 0.044 to 0.038 mW with the SLVT share. The top's own cells and banks
fell by 0.05 mW, so the top with its tiles rose by 1.1 mW (1.0%), almost all of it the tiles'. The top's power is an
estimate, since the banks have a typical view only.

Open items at the release:

- The 200 ps edge into and over the tiles rests on a random sum of couplings (the plan, section Edges over the tiles).
  No timing run here models crosstalk, also not for ECO 2's nets.
- No spare flop has been used by a change, so the scan and clock treatment of a used spare flop is untried. The top
  has no spare on ``fab_clk``.
- The tile's clock tree and cell sizes were not recovered, and its power rose by 2.1% with the spares and the wider
  hold margin. The top's power is an estimate from the banks' typical view.
- The integration notes' figures of registers, clock tree and timing are release 1.2's. Release 1.3's are in the table
  above and the release record.
- ECO 1's netlist change reports 5 gcell edges over the adjusted capacity in its own first route, which the stage's
  last route then clears. Routes rebuilt from detailed wiring read 26 tracks over the adjusted capacity on load.
- The ECO configuration registers have no reset, which no output shows. No mutant of the sign-off's draw lies in the
  ECO fields, and the planted bugs stand in for them. The sign-off's faults check sees every ECO 2 bug caught first by
  the workload or model run, and ``runs/18-eco2.rst`` shows each caught by the new run alone.
- Carried from release 1.0: six mutant survivors of the top's draws (19, 25, 91, 99, 100, 108) and seven of the tile's
  (1, 6, 18, 93, 95, 96, 98) can't change the ports, the P = 1 build is simulated at the top by the core integration
  bench only, and the IR drop is fed at the top's M9 pins as ideal sources.
- No limit misstated the requirements, and ``signoff/pending`` is empty.

To rebuild release 1.3, check out ``94bfd8a`` and run ``make signoff``. It builds release 1.3's tile and top from a
clean checkout, applies ECO 1 and then ECO 2, signs off ``pie_tile``, ``pie_top``, ``pie_top_eco1`` and
``pie_top_eco2`` (release 1.3's top) and runs the project's checks on every top. ``make handoff`` there builds the
release 1.3 set.

Release 1.2
-----------

Release 1.2 is commit ``a6a07c3``. It takes out the cells of both levels' layouts that served no stated requirement,
with the RTL and the bench of release 1.1 unchanged, and carries ECO 1 onto the recovered top.

The layout tool's own edge guard on nets into and over the tiles is off. The edge that those nets must keep (200 ps,
the plan, section Edges over the tiles) is stated in the tile's constraints and carried by its views to the top's
repairs. Both levels stitch their scan chains by clock-gate domain, the registers behind the coefficient port's inputs
are clocked one tree stage earlier, and hold repair pads only the ends that miss its margin. The repairs on routed
wires keep 7 ps of hold, from the gap between the flow's and sign-off's extraction measured on release 1.1's layouts.
ECO 1 was applied to the recovered top by its scripted stage and ``eco/`` patches, with three changes to the stage
that the recovery required (``runs/14-recovery.rst``).

A run from a fresh clone with an empty ``build/`` gave SIGNOFF PASS for ``pie_tile`` (27 passed), ``pie_top`` (29) and
``pie_top_eco1`` (31) under the release bars, with every recorded figure compared, and the project's checks passed (17
passed, 0 failed). ``make handoff`` then built the release 1.2 set (``runs/15-release-1.2.rst``). The lock check had
no locked copy beside that clone and was not applicable there, while ``signoff lock`` passes in the working tree. The
figures below come from that run of commit ``a6a07c3``, and the counts from the census of its layouts
(``runs/13-census.rst`` for release 1.1's). The commits after ``a6a07c3`` add records and documents only.

+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Figure                           | Release 1.1             | Release 1.2                       | Target            |
+==================================+=========================+===================================+===================+
| Verdicts, tile / top / ECO top   | SIGNOFF PASS            | SIGNOFF PASS, all three           | SIGNOFF PASS      |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Top flow-added buffers and       | 9,939 (9,926 before the | 3,890                             | at most 6,000     |
| inverters (ECO top)              | ECO)                    |                                   |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Top hold buffers (ECO top)       | 983                     | 307                               | at most 600       |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Tile hold buffers on scan paths  | 815                     | 52                                | at most 407, and  |
|                                  |                         |                                   | fewer in all      |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Tile hold buffers in all         | 1,192                   | 369                               | fewer             |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Tile power at TT                 | 7.0861 mW               | 7.0603 mW (-0.026 mW, -0.4%)      | lower, drop       |
|                                  |                         |                                   | stated            |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Top power at TT with tiles       | 112.916 mW              | 112.224 mW (-0.692 mW, -0.6%)     | lower, drop       |
| (estimate, ECO top)              |                         |                                   | stated            |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Setup WNS at SS, tile / top /    | +32.3 / +83.6 / +69.5 / | +33.5 / +93.5 / +91.9 / +33.5 ps  | at least +30 ps   |
| ECO top / flat                   | +32.3 ps                |                                   |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Hold WNS at FF, tile / top / ECO | +5.9 / +8.4 / +4.3 /    | +6.5 / +6.4 / +6.4 / +6.4 ps      | at least +5 ps    |
| top / flat                       | +4.3 ps                 |                                   |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Placed cells, tile / ECO top /   | 17,922 / 21,438 /       | 17,115 / 15,379 / 152,299         |                   |
| all                              | 164,814                 |                                   |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| ECO 1: cells added, removed,     | 90, 48, 0, 294          | 107, 48, 0, 346                   | at most 136, 48,  |
| moved, nets routed again         |                         |                                   | 0, 500            |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Worst edge into or over a tile   | 74.7 / 60.7 / 55.9 ps   | 176.5 / 139.2 / 132.4 ps          | at most 200 ps    |
| (SS / TT / FF)                   | (no limit)              |                                   |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| IR drop, top (sum with the tile) | 1.315% (1.678%)         | 1.316% (1.751%)                   | 2% (3%)           |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| SLVT share, tile / top           | 4.4% / 13.0%            | 10.0% / 1.1%                      | 28%               |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Outlines, channels, global-route | as release 1.0          | unchanged, overflow 0 in the      | 0                 |
| overflow                         |                         | global route's final report, one  |                   |
|                                  |                         | gcell edge one track over after   |                   |
|                                  |                         | the incremental route, as in      |                   |
|                                  |                         | release 1.1                       |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Scan chains                      | 37 at the top, 4 a tile | the same count, at most           | 1,000 flops       |
|                                  |                         | 832 flops, every chain shifted    |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+
| Hand-off SDC read back (flow     | tile +26.2 / +6.0, top  | tile +27.4 / +5.5, top +93.2 /    |                   |
| parasitics), func setup / hold   | +60.3 / +5.1 ps         | +7.9 ps                           |                   |
+----------------------------------+-------------------------+-----------------------------------+-------------------+

The power falls little because the banks (49.6 mW, untouched) and the tiles' registers, logic and clock network take
almost all of the top's figure, and most of the buffers taken out switched only with their scan paths. The tile's
leakage rose from 0.034 to 0.044 mW with its SLVT share, while its switching and internal power fell. The top's power
is an estimate, since the banks have a typical view only.

Open items at the release:

- Hold margin: on release 1.2's ECO top, sign-off read hold up to 2.91 ps below the flow at an endpoint under 10 ps
  (``tile_rst_n[0]``'s scan input), more than the 2 ps that the 7 ps margin of the repairs on routed wires allows for.
  Sign-off reads +6.4 ps there, since no routed endpoint sits at the margin, but the margin does not guarantee +5 ps
  in general (``runs/14-recovery.rst``, section The hold margin).
- The 200 ps edge into and over the tiles rests on a random sum of the couplings to the tiles' M6 wires and on the
  extraction rules (the plan, section Edges over the tiles). No timing run here models crosstalk.
- The tile's SLVT share rose from 4.4% to 10.0% and its leakage from 0.034 to 0.044 mW. Its clock tree and cell sizes
  were not recovered, and its power fell by 0.4% only.
- The top's power is an estimate from the banks' typical view, as before.
- ECO 1's repair branch did real work on the recovered top (routed hold -18.6 ps at the new flops, 13 endpoints, 17
  hold buffers). No mutant of the sign-off's draw lies in the ECO's new fields, and seven planted bugs of them fail
  the bench instead. The ECO's configuration registers have no reset, which no output shows.
- Carried from release 1.0: six mutant survivors of the top's draws (19, 25, 91, 99, 100, 108) and seven of the tile's
  (1, 6, 18, 93, 95, 96, 98) can't change the ports (``runs/04-top-mutants.rst``, ``runs/09-clean-signoff.rst``), the
  P = 1 build is simulated at the top by the core integration bench only, and the IR drop is fed at the top's M9 pins
  as ideal sources, since no bump map of the chip was available.
- No limit misstated the requirements, and ``signoff/pending`` is empty.

To rebuild release 1.2, check out ``a6a07c3`` and run ``make signoff``. It builds release 1.2's tile and top from a
clean checkout, applies ECO 1 to the top, signs off ``pie_tile``, ``pie_top`` (the recovered top) and ``pie_top_eco1``
(release 1.2's top) and runs the project's checks. ``make handoff`` there builds the release 1.2 set.

Release 1.1
-----------

Release 1.1 is commit ``545a651``. It is release 1.0 with ECO 1, after which the commit status word carries the
configuration that the committed tone ran with (``store_xh`` in bit 17, ``warm_start`` in bit 16, ``iterations`` in
bits 15:12, the interface specification, section Status words).

The change was made as a functional ECO on release 1.0's routed ``pie_top``. A patch to a copy of the RTL, bench and
model (``eco/``) is synthesized as the ECO's reference netlist, and a scripted ECO stage has the routed top take on
the change with every release cell locked. The stage puts the fifteen new flops into scan chain 34 behind three new
clock gates, routes only the changed nets and runs the ECO stage's repair. The tile is release 1.0's.

A run from a fresh clone with an empty ``build/`` gave SIGNOFF PASS for ``pie_tile``, ``pie_top`` and ``pie_top_eco1``
under the release bars, with every recorded figure compared, and the project's checks passed on both tops (14 passed,
0 failed). ``make handoff`` then built the release 1.1 set with its SDC read back (``runs/12-release-1.1.rst``). The
figures below come from that run of commit ``545a651`` and equal those that the ECO's sign-off recorded at
``988741b``. The commits after ``545a651`` add records and documents only.

+--------------------------------------+--------------------+----------------------------+----------------------+
| Figure (sign-off)                    | Release 1.0 top    | Release 1.1 top (ECO 1)    | Bound                |
+======================================+====================+============================+======================+
| Verdict                              | SIGNOFF PASS       | SIGNOFF PASS               |                      |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Setup WNS at SS / FF                 | +83.6 / +175.3 ps  | +69.5 / +173.9 ps          | 0                    |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Hold WNS at SS / FF                  | +22.2 / +8.4 ps    | +22.2 / +4.3 ps            | 0                    |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Flat setup / hold, both levels       | +32.3 / +5.9 ps    | +32.3 / +4.3 ps            | 0                    |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Cells added, removed, moved, resized |                    | 90, 48, 0, 0               | at most 136, 48, 0   |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Nets routed again                    |                    | 294                        | at most 500          |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Placed cells of the top              | 21,396             | 21,438                     |                      |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Scan chain 34                        | 626 flops          | 641 flops (the new ones)   | 1,000                |
+--------------------------------------+--------------------+----------------------------+----------------------+
| Power at TT (estimate: bank view)    | 112.9 mW           | 112.9 mW                   |                      |
+--------------------------------------+--------------------+----------------------------+----------------------+
| IR drop, top (sum with the tile)     | 1.315% (1.678%)    | 1.315% (1.678%)            | 2% (3%)              |
+--------------------------------------+--------------------+----------------------------+----------------------+
| New bench run ``config_change``      |                    | 38 commit words checked    | at least 38          |
+--------------------------------------+--------------------+----------------------------+----------------------+

The setup figure fell because the coefficient port's ``xh_q`` now also drives the status bit, and its worst path into
a bank's request gate has more load. Hold at FF fell on a release scan path whose capture leaf is fed from the net
that the new clock gates load. The run record is ``runs/11-eco1.rst``, with the trials of the clock-gate hookup, in
the first of which the ECO stage's repair found hold at -83.8 ps and added 153 hold buffers.

To rebuild release 1.1, check out ``545a651`` and run ``make signoff``. It builds release 1.0's databases from a clean
checkout, applies ECO 1, signs off ``pie_tile``, ``pie_top`` (release 1.0's top) and ``pie_top_eco1`` (release 1.1's
top) and runs the project's checks on both tops. ``make handoff`` there builds the release 1.1 set, and
``make handoff-1.0`` the release 1.0 set.

Release 1.0
-----------

Release 1.0 is commit ``a5c1cbd``. ``pie_tile`` and ``pie_top`` both give SIGNOFF PASS under the sign-off command's
release bars (``--release``) in a run from a fresh clone with an empty ``build/``, with the outline goals of the
specification and every main figure compared with the record, and the project's own checks pass
(``runs/10-release.rst``). The figures below were recorded in ``runs/signoff.csv`` by the clean sign-off run of commit
``88f7239`` (``runs/09-clean-signoff.rst``), which the release run repeated exactly. The commits between ``a5c1cbd``
and ECO 1 add records and documents only. The RTL is frozen (the plan, section RTL freeze), and ECO 1 changes a copy
of it. The targets below hold for release 1.1 too, with the top's figures of the release 1.1 table.

+--------------------------------+----------------------+--------------------------------+---------------------------+
| Target (specification)         | Limit                | Measured                       | Run                       |
+================================+======================+================================+===========================+
| Core clock, setup at SS 0.63 V | 888.89 ps            | tile +32.3 ps, top +83.6 ps,   | sign-off tile, top, flat  |
| 100 C                          |                      | flat +32.3 ps                  | timing                    |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Hold at FF                     | 0 ps                 | tile +5.9 ps, top +8.4 ps,     | sign-off tile, top, flat  |
|                                |                      | flat +5.9 ps (worst of both    | timing                    |
|                                |                      | corners)                       |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Fabric clock, scan shift       | 2,000 ps, 10 ns      | met in both modes at SS, TT    | sign-off top (slack)      |
|                                |                      | and FF                         |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Uncertainty, OCV, bank derate  | 27/8 ps, 5%, 10%     | as stated in the constraints   | sign-off sdc              |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Coefficient port budget        | 578 ps in and out    | met, pins registered           | sign-off top (slack, sdc) |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Stream port budget             | 900 ps in and out    | met                            | sign-off top              |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Shuffle paths, no exceptions   | positive slack       | setup >= +118.5 ps, hold >=    | flat timing               |
|                                |                      | +50.9 ps                       |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Tone time at two iterations    | 1,200 cycles         | 1,024 cycles                   | bench ``workload``        |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Fetch latency                  | 5 cycles             | 4 cycles                       | plan, bench               |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| SLVT share                     | 28% per level        | tile 4.4%, top 13.0%           | ``make signoff-scripts``  |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Tile outline                   | at most 4,600 um2,   | 67.39 x 67.50 um = 4,549 um2,  | sign-off goals,           |
|                                | near-square, 60%     | 59.8% start, 67.2% routed      | check-floorplan           |
|                                | start                |                                |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Top outline                    | at most 63,500 um2,  | 204.66 x 306.99 um =           | sign-off goals,           |
|                                | about 3:2            | 62,829 um2 (1.50)              | check-floorplan           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Channels between tiles         | 12 um                | 10.79 um                       | check-floorplan           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Global-route overflow at the   | 0                    | 0                              | flow (grt)                |
| top                            |                      |                                |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Static IR drop (2% top + 1%    | 3%                   | 1.315% + 0.364% = 1.678%       | sign-off ir, IR sum       |
| tile)                          |                      |                                |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Power at TT (estimate: bank    |                      | tile 7.09 mW, top 112.9 mW     | sign-off power            |
| view)                          |                      |                                |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| DRC, LVS, routing              | clean                | clean at both levels           | sign-off decks, routing   |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Scan                           | full, chains <=      | tile 4 x 819, top 37 chains    | scan shift check          |
|                                | 1,000                |                                |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+
| Placed cells                   | about 217,000        | 8 x 17,922 + 21,396 = 164,772  | sign-off placement        |
|                                | planned              |                                |                           |
+--------------------------------+----------------------+--------------------------------+---------------------------+

The plan's cell estimate was high. The tile synthesizes to 15,465 cells at P = 2, not 25,000
(``runs/01-tile-first-synthesis.rst``). Bank timing and power rest on the SRAM's typical view, so those figures are
estimates.

Signed off in release 1.0: both levels, every check of the sign-off command (tile 28 passed, top 30 passed, the record
included, the rest not applicable with the command's reasons) and the project's scan shift, four-state control, SLVT
share, flat timing and IR sum checks. ``signoff/pending`` is empty.

The release contains the RTL and testbench, the bit-exact model and vectors, constraints per level and mode, the flow
from synthesis to GDS with its ECO stage, the sign-off configurations and records, the project's checks, the plan,
interface and integration notes, and ``make handoff``. That target builds per level the GDS, LEF, Liberty at three
corners, netlist, SPEF, layout database, stand-alone SDC per mode, pin order and a manifest, with the SDC read back
(read-back figures in ``runs/10-release.rst``).

To rebuild release 1.0, check out ``a5c1cbd`` and run ``make signoff`` and ``make handoff`` there.
``make handoff-1.0`` at release 1.1's commit ``545a651`` builds the same set.
