Runs
====

One row a run that decided something. Slack is in ps at the slow corner for setup (WNS, TNS) and at the fast corner
for hold; area is the flow's design area, which at the top includes the eight tiles (36,392 um2) and the eight banks
(5,618 um2). The records beside this
table give the paths or report lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile first synthesis
     - tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,289
     - 01-tile-first-synthesis
   * - tile placement
     - tile
     - placement
     - +14.8
     - 0
     - -9.2 (ideal clock)
     - n/a
     - n/a
     - 2,651
     - 01-tile-first-synthesis
   * - top first placement
     - top
     - placement
     - -140.6
     - -4,209
     - -17.3 (ideal clock)
     - n/a
     - n/a
     - not recorded (74% of the core)
     - 02-top-first-placement
   * - tile routed, first sign-off
     - tile
     - sign-off
     - +32.3
     - 0
     - +5.9
     - 0
     - 0
     - 2,841
     - 03-tile-signoff-gatesim
   * - top mutants, first draw
     - top
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 04-top-mutants
   * - top routed, first sign-off
     - top
     - sign-off
     - +69.1
     - 0
     - +8.2
     - 0
     - 0
     - 45,114
     - 05-top-crossings, 06-back-end
   * - tile sign-off with record
     - tile
     - sign-off, PASS
     - +32.3
     - 0
     - +5.9
     - 0
     - 0
     - 2,841
     - 03-tile-signoff-gatesim
   * - top sign-off with record
     - top
     - sign-off, PASS
     - +69.1
     - 0
     - +8.2
     - 0
     - 0
     - 45,114
     - 06-back-end
   * - top, written pin order, tiles' latency without the driving cell
     - top
     - GDS (flow)
     - +77.4
     - 0
     - +5.6
     - 0
     - 0
     - 45,016
     - 08-closure
   * - clean sign-off of ed83e25
     - tile, top
     - sign-off, PASS
     - +32.3, +83.2
     - 0
     - +5.9, +6.5 (flat +4.5 at SS)
     - 0
     - 0
     - 2,841, 45,016
     - 08-closure, 09-clean-signoff
   * - top, tiles' clock pins delayed to meet the top's registers
     - top
     - GDS (flow)
     - +77.0
     - 0
     - +8.0
     - 0
     - 0
     - 45,003
     - 08-closure
   * - clean sign-off of 88f7239 (recorded)
     - tile, top
     - sign-off, PASS
     - +32.3, +83.6
     - 0
     - +5.9, +8.4 (flat +5.9)
     - 0
     - 0
     - 2,841, 45,003
     - 09-clean-signoff
   * - release run of a5c1cbd (release bars, record compared)
     - tile, top
     - sign-off, PASS; hand-off
     - +32.3, +83.6
     - 0
     - +5.9, +8.4 (flat +5.9)
     - 0
     - 0
     - 2,841, 45,003
     - 10-release
   * - ECO 1, new clock gates where the netlist update put them (4489913)
     - top
     - GDS (flow); repair at hold -83.8
     - +77.0
     - 0
     - +9.4 after repair; clock edge 235.8 ps
     - 0
     - 0
     - 45,028
     - 11-eco1
   * - ECO 1, LVT x2 gates fed one tree level up (5f2ea43)
     - top
     - sign-off FAIL (clocks, 70.8 ps edge at TT)
     - +70.8
     - 0
     - +8.4
     - 0
     - 0
     - 45,014
     - 11-eco1
   * - ECO 1, gates among their flops (7d492c1); sign-off recorded at 988741b
     - top (ECO)
     - sign-off, PASS
     - +69.5
     - 0
     - +4.3
     - 0
     - 0
     - 45,014
     - 11-eco1
   * - release run of 545a651 (release bars, record compared), release 1.1
     - tile, top, top (ECO)
     - sign-off, PASS; hand-off
     - +32.3, +83.6, +69.5
     - 0
     - +5.9, +8.4, +4.3 (flat +5.9, +4.3)
     - 0
     - 0
     - 2,841, 45,003, 45,014
     - 12-release-1.1
   * - census of release 1.1 (545a651)
     - tile, top (ECO)
     - census of the final layouts; power
     - +32.3, +69.5
     - 0
     - +5.9, +4.3
     - 0
     - 0
     - 2,841, 45,014
     - 13-census
   * - router's edge guard off, 100 ps on every top net (trial)
     - top
     - GDS (flow)
     - +50.6
     - 0
     - +7.3
     - 0
     - not run
     - 45,059
     - 14-recovery
   * - 200 ps on every top net (trial)
     - top
     - GDS (flow)
     - +47.8
     - 0
     - +7.9; 1,938 hold buffers
     - 0
     - not run
     - not recorded
     - 14-recovery
   * - early port registers three stages up (trial)
     - top, top (ECO)
     - sign-off --only, FAIL (clocks, port skew 74.2 ps)
     - +60.5, +53.2
     - 0
     - +6.6, +7.2
     - 0
     - not run
     - not recorded
     - 14-recovery
   * - recovered layouts, record run (a6a07c3)
     - tile, top, top (ECO)
     - sign-off PASS (tile); --only and --record (tops)
     - +33.5, +93.5, +91.9
     - 0
     - +6.5, +6.4, +6.4
     - 0
     - 0 (tile)
     - 2,765, 44,475, 44,487
     - 14-recovery
   * - release run of a6a07c3 (release bars, record compared), release 1.2
     - tile, top, top (ECO)
     - sign-off, PASS; hand-off
     - +33.5, +93.5, +91.9
     - 0
     - +6.5, +6.4, +6.4 (flat +6.4, +6.4)
     - 0
     - 0
     - 2,765, 44,475, 44,487
     - 15-release-1.2
   * - spares, first grid over the core (trial)
     - top
     - placement, FAIL (a register 37.6 um from a group; 25 groups)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - 16-spares
   * - spares on the registers' span, hold margin 9 ps, global route without overflow
     - tile, top, top (ECO 1)
     - GDS (flow); sign-off FAIL on goals and record (power), levels (tops, run apart from the tile)
     - +34.5, +86.3, +47.2 (flow); +42.9, +79.7, +78.0 (sign-off)
     - 0
     - +9.2, +9.1, +9.1 (flow); +8.6, +8.4, +7.8 (sign-off)
     - 0 (both top routes)
     - not run
     - 2,835, 44,481, 44,493
     - 16-spares, 17-findings
   * - ECO 2 trials: code decode, per-bit gates, widened select
     - top (ECO 2)
     - ECO stage, FAIL (setup -139.8, -82.3, -23.8 ps; two nets moved by the router)
     - -139.8 to -23.8
     - n/a
     - +9.1
     - 0
     - n/a
     - not recorded
     - 18-eco2
   * - ECO 2, load decomposed into the select (kept)
     - top (ECO 2)
     - GDS (flow); sign-off --only FAIL on frozen (M1 listed), equiv PASS
     - +35.3
     - 0
     - +9.1
     - 0
     - not run
     - not recorded
     - 18-eco2
   * - record runs of 94bfd8a (--record)
     - tile, top, top (ECO 1), top (ECO 2)
     - sign-off PASS, all four
     - +42.9, +79.7, +78.0, +53.4
     - 0
     - +8.6, +8.4, +7.8, +7.8
     - 0
     - 0
     - 2,835, 44,481, 44,493, 44,493
     - 19-release-1.3
   * - release run of 94bfd8a (release bars, record compared), release 1.3
     - tile, top, top (ECO 1), top (ECO 2)
     - sign-off, PASS; project checks 24 passed; hand-off
     - +42.9, +79.7, +78.0, +53.4 (flat +43.0)
     - 0
     - +8.6, +8.4, +7.8, +7.8 (flat +8.4, +7.8)
     - 0
     - 0
     - 2,835, 44,481, 44,493, 44,493
     - 19-release-1.3
   * - grade tile, first layout (core from its synthesis, one site wider)
     - tile (1.25 GHz)
     - sign-off, all but the record
     - +40.7
     - 0
     - +7.2
     - n/a
     - 0
     - 2,834
     - 20-grade-tile
   * - grade tile (release 1.3's core)
     - tile (1.25 GHz)
     - sign-off PASS
     - +38.9
     - 0
     - +8.8
     - n/a
     - 0
     - 2,832
     - 20-grade-tile
   * - grade top, release settings (t0)
     - top (1.25 GHz)
     - global route, FAIL (overflow)
     - +12.8 (after the tree)
     - 0
     - +5.2 (after the tree)
     - 7 / 2 edges
     - n/a
     - not recorded
     - 21-grade-top
   * - grade top, overflow trials t1 to t14
     - top (1.25 GHz)
     - global route; t4 and t5 to GDS
     - +3.9 to +49.5 (first route to tree)
     - 0
     - +5.1 to +6.1 (after the tree)
     - 0 / 0 (t4) to 18 / 14
     - n/a
     - not recorded
     - 21-grade-top
   * - grade top, bins 0.45 (t4 kept)
     - top (1.25 GHz)
     - sign-off, stopped after timing (hold goal missed)
     - +44.5
     - 0
     - +4.9
     - 0 / 0
     - not run
     - 44,570
     - 21-grade-top
   * - grade top, ECO on the routed wires at 11 ps
     - top (1.25 GHz)
     - sign-off
     - +44.5
     - 0
     - +7.0
     - 0 / 0
     - see record
     - 44,572
     - 21-grade-top
   * - release run of 0795330 (--release)
     - tile, top, top (ECO 1), top (ECO 2), grade tile, grade top
     - sign-off PASS, all six; project checks 37 passed
     - +42.9, +79.7, +78.0, +53.4, +38.9, +44.5
     - 0
     - +8.6, +8.4, +7.8, +7.8, +8.8, +7.0
     - 0
     - 0
     - 2,835, 44,481, 44,493, 44,493, 2,832, 44,572
     - 22-release-1.4
   * - strip measure of release 1.4's grade top
     - top (1.25 GHz)
     - first global route again
     - n/a
     - n/a
     - n/a
     - 0 (103%)
     - n/a
     - 44,572
     - 23-strip-measure
   * - tree, bins 0.45 (tA45)
     - top (1.25 GHz)
     - global route
     - +58.2 (grt)
     - 0
     - +9.1 (grt)
     - 0 / 0 (99% / 100%)
     - n/a
     - 44,608
     - 25-strip-fixes
   * - tree, bins 0.60 (tA60)
     - top (1.25 GHz)
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 6 (104%)
     - n/a
     - not kept
     - 25-strip-fixes
   * - tree, bank row 1 upside down (tB45, tB60)
     - top (1.25 GHz)
     - global route
     - +50.7, +37.2 (grt)
     - 0
     - +9.1, +9.0 (grt)
     - 0 / 0 (100%, 101%)
     - n/a
     - 44,632
     - 25-strip-fixes
   * - tree, placement regions (tAR45, tBR45, tAS45)
     - top (1.25 GHz)
     - global route or placement, stopped
     - n/a
     - n/a
     - n/a
     - 39, placement stopped, 13
     - n/a
     - not kept
     - 25-strip-fixes
   * - tree, stack opened (tP45, tP60)
     - top (1.25 GHz)
     - placement stopped; global route
     - +48.9 (grt, tP60)
     - 0
     - +9.1 (grt)
     - 0 / 0 (100% / 99%)
     - n/a
     - 44,615
     - 25-strip-fixes
   * - tree, estimate 0.75 (tR75, tPR60 opened at bins 0.60)
     - top (1.25 GHz)
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 2, 1
     - n/a
     - not kept
     - 25-strip-fixes
   * - tree, stack opened, estimate 0.75, bins 0.45 (kept)
     - top (1.25 GHz)
     - final
     - +56.4 (flow)
     - 0
     - +8.0 (flow)
     - 0 / 0 / 0 (96% / 95%)
     - 0
     - 44,591
     - 25-strip-fixes
   * - as kept, without the tree (tNT45)
     - top (1.25 GHz)
     - global route
     - n/a
     - n/a
     - n/a
     - 0 / 0 (98% / 98%)
     - n/a
     - 44,577
     - 25-strip-fixes
   * - kept settings, placement seed 2
     - top (1.25 GHz)
     - ECO stage
     - +40.2 (routed)
     - 0
     - +4.7 (routed, before the ECO)
     - 0 / 0 / 0 (99% / 99%)
     - n/a
     - 44,556
     - 25-strip-fixes
   * - kept settings, placement seed 3
     - top (1.25 GHz)
     - ECO stage
     - +40.2 (routed)
     - 0
     - +4.6 (routed, before the ECO)
     - 0 / 0 / 0 (96% / 96%)
     - n/a
     - 44,611
     - 25-strip-fixes
   * - release 1.3's top with the fixes
     - top (1.125 GHz), not released
     - global route
     - +59.1 (grt)
     - 0
     - +9.1 (grt)
     - 0 / 0 (98% / 98%)
     - n/a
     - 44,575
     - 25-strip-fixes
   * - kept layout, ECO at 6 ps
     - top (1.25 GHz)
     - sign-off, stopped after timing
     - +57.8
     - 0
     - +5.1
     - 0
     - not run
     - 44,591
     - 24-hold-agreement
   * - kept layout, ECO at 7 ps (record)
     - top (1.25 GHz)
     - sign-off PASS
     - +57.8
     - 0
     - +6.9
     - 0
     - 0
     - 44,591
     - 24-hold-agreement, 25-strip-fixes
   * - release run of 41f658d (--release)
     - tile, top, top (ECO 1), top (ECO 2), grade tile, grade top
     - sign-off PASS, all six; project checks 39 passed
     - +42.9, +79.7, +78.0, +53.4, +38.9, +57.8
     - 0
     - +8.6, +8.4, +7.8, +7.8, +8.8, +6.9
     - 0
     - 0
     - 2,835, 44,481, 44,493, 44,493, 2,832, 44,591
     - 26-release-1.5
   * - fold: equivalence to release 1.5's 1.25 GHz top sources, bench and mutants on the folded RTL
     - top (both grades)
     - synthesis, equivalence; sign-off lock, design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27-fold
   * - seed 1 (kept), opened stack, routed and ECO stage
     - top (1.125 GHz)
     - final
     - +63.3
     - 0
     - +7.3
     - 0 / 0 / 0 (96% / 96% / 96%)
     - 0
     - 44,413
     - 28-top-seeds
   * - seeds 2 and 3, opened stack
     - top (1.125 GHz)
     - ECO stage
     - +85.4, +64.0 (routed)
     - 0
     - +2.0, +5.9 (routed, before the ECO)
     - 0 / 0 / 0 (95% / 95% / 96%, 97% / 97% / 97%)
     - n/a
     - n/a
     - 28-top-seeds
   * - record runs of the kept layouts
     - tile, top (1.125 GHz)
     - sign-off PASS (27, 30 passed)
     - +42.9, +59.4
     - 0
     - +8.6, +7.8
     - 0
     - 0
     - 2,835, 44,413
     - 28-top-seeds, 29-path-classes, 30-hold-agreement-2.0
   * - release run of 6aa0ba0 (--release)
     - tile, top, grade tile, grade top
     - sign-off PASS, all four; project checks 24 passed
     - +42.9, +59.4, +38.9, +57.8
     - 0
     - +8.6, +7.8, +8.8, +6.9
     - 0
     - 0
     - 2,835, 44,413, 2,832, 44,591
     - 31-release-2.0
   * - tile power baseline, release 2.0's tiles
     - tile, grade tile
     - sign-off power re-read
     - +42.9, +38.9
     - 0
     - +8.6, +8.8
     - 0
     - 0
     - n/a
     - 32-tile-power
   * - tile register gating (lever 1)
     - tile, grade tile
     - power and slack, 6.4482 / 7.2086 mW
     - +33.0, +34.5
     - 0
     - +8.8, +8.8
     - 0
     - n/a
     - n/a
     - 32-tile-power
   * - tile clock tree and result pins (lever 2), kept
     - tile, grade tile
     - sign-off PASS (27, 27); 6.1617 / 6.8032 mW
     - +46.5, +31.1
     - 0
     - +8.7, +8.5
     - 0
     - 0
     - n/a
     - 32-tile-power
   * - 1.25 GHz top's north neck: rows turned, estimate 0.70, density cap
     - grade top
     - global route at three seeds
     - n/a
     - n/a
     - n/a
     - 0 edges; 101%, 90 to 100%, 92 to 95%
     - n/a
     - n/a
     - 33-tops-2.1
   * - record runs of both tops on the new tiles
     - top, grade top
     - sign-off PASS (30, 30); 105.57 / 116.74 mW
     - +78.8, +57.8
     - 0
     - +6.0, +5.2
     - 0
     - 0
     - n/a
     - 33-tops-2.1
   * - release run of ca1d7d4 (--release), stopped
     - tile, top, grade tile, grade top
     - PASS, PASS, PASS; grade top FAIL (faults: no space left on device)
     - +46.5, +78.8, +31.1, +57.8
     - 0
     - +8.7, +6.0, +8.5, +5.2
     - 0
     - 0
     - n/a
     - 34-release-run-2.1
   * - 1.25 GHz top on the engine's forward and copy, first build
     - grade top
     - sign-off FAIL (clocks: early port registers 51.3 ps from the mean, limit 40)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 35-warm-forward
   * - record runs of dbb4a3b (tiles and 1.125 GHz top) and 077fd10 (1.25 GHz top)
     - tile, top, grade tile, grade top
     - PASS, PASS, PASS, PASS
     - +46.5, +76.4, +31.1, +57.9
     - 0
     - +8.7, +8.3, +8.5, +6.5
     - 0
     - 0
     - n/a
     - 35-warm-forward
   * - release run of 054b8f7 (--release)
     - tile, top, grade tile, grade top
     - PASS, PASS, PASS, PASS (28, 31, 28, 31); checks 24 passed, 0 failed
     - +46.5, +76.4, +31.1, +57.9
     - 0
     - +8.7, +8.3, +8.5, +6.5
     - 0
     - 0
     - n/a
     - 36-release-2.1
