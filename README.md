# Athi-PIE

Athi-PIE is the precoder inversion engine of a 16-line G.fast vectoring chip. For every tone it inverts the
normalized 16x16 complex channel matrix by Newton-Schulz iterations, X <- X(2I - GX), starting from the tone's live
precoder or from 2I - G, and commits the result to the precoder's coefficient store as a whole matrix. It runs at
1.125 GHz in ASAP7 as eight instances of the hardened tile `pie_tile` (two complex multiply-accumulate elements
each) around the top `pie_top`, which holds eight 256x64 SRAM banks, the operand shuffle, the sequencer, the
coefficient port and the packet interface on a 500 MHz fabric clock.

<img src="doc/pie_top.png" width="300" alt="Routed pie_top: eight tiles around the central column of banks and logic">

The plan is in [doc/plan.rst](doc/plan.rst), the ports and protocols in [doc/interface.rst](doc/interface.rst), the
notes for chip integration in [doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). The runs that decided something are
recorded in [runs/](runs/runs.rst).

## Release 1.3

**Release 1.3 is commit `94bfd8a`. Both levels carry spare cells, ECO 1 is carried onto the top with spares, and
ECO 2 is a metal-only change on that top: the configuration-good status word (code 0x7) carries the configuration
that it accepts** (`iterations` in bits 3:0, `warm_start` in bit 4, `store_xh` in bit 5; the interface
specification, section Status words). Spare groups of 16 cells (a scan flop on the clock, inverters and buffers of
two drives, NAND, NOR, AND-OR, OR-AND, an AO22 as the 2:1 select, XOR and tie cells, all LVT) stand on a grid over
the registers' area of each level (the plan, section Spare cells). ECO 2 connects three of the top's spares and
routes only the nets that change: no cell is added, removed, moved or resized, and the base layers and every layer
from V5 up are unchanged by sign-off's frozen check (`runs/18-eco2.rst`). Both findings of the review of release 1.2
are fixed: the routed repairs keep 9 ps of hold, from the worst measured gap between the flow's and sign-off's
extraction near the margin, and the top's last global route, the incremental one included, reports no overflow
(`runs/17-findings.rst`). A run from a fresh clone with an empty `build/`, beside the locked copy, gave SIGNOFF PASS for
`pie_tile` (28 passed), `pie_top` (30), `pie_top_eco1` (32) and `pie_top_eco2` (32) under the release bars, with the
lock and every recorded figure compared, and the project's checks passed (24 passed, 0 failed); `make handoff` then built the
release 1.3 set (`runs/19-release-1.3.rst`). The figures below come from that run of commit `94bfd8a`, which equal
those that the record runs wrote to `runs/signoff.csv` at the same commit, and the counts from the census of its
layouts; the commits after `94bfd8a` add records and documents only.

| Figure | Release 1.2 | Release 1.3 | Target |
|---|---|---|---|
| Verdicts: tile, top, ECO 1 top, ECO 2 top | SIGNOFF PASS (three levels) | SIGNOFF PASS, all four (28, 30, 32, 32 passed) | SIGNOFF PASS |
| Project checks | 17 passed, 0 failed | 24 passed, 0 failed | all pass |
| Setup WNS at SS: tile / top / ECO 1 / ECO 2 / flat | +33.5 / +93.5 / +91.9 / n/a / +33.5 ps | +42.9 / +79.7 / +78.0 / +53.4 / +43.0 ps | at least +30 ps |
| Hold WNS at FF: tile / top / ECO 1 / ECO 2 / flat | +6.5 / +6.4 / +6.4 / n/a / +6.4 ps | +8.6 / +8.4 / +7.8 / +7.8 / +7.8 ps | at least +5 ps |
| Spare cells: tile / top | none | 256 in 16 groups (4 x 4, 16.5 um) / 224 in 14 groups (35 um grid and 3 beside registers) | 1 to 2% of placed cells |
| Spares' share of placed cells, farthest register | | 1.5%, 11.4 um / 1.4%, 24.3 um | about 25 um |
| Spares' area / power at TT: tile / top's own | | 27.3 um2, 0.023 mW / 23.9 um2, 0.020 mW (0.20 mW, 0.18%, with the tiles' spares) | stated |
| Power at TT: tile / top with tiles (estimate) / ECO 1 / ECO 2 | 7.0603 / 112.208 / 112.224 mW / n/a | 7.2055 / 113.324 / 113.35 / 113.35 mW | stated against 1.2 |
| Top flow-added buffers and inverters (ECO 2 top; spares apart) | 3,890 | 3,799 | at most 6,000 |
| Top hold buffers (ECO 2 top) | 307 | 331 | at most 600 |
| Tile hold buffers on scan paths / in all | 52 / 369 | 85 / 443 | at most 407 / fewer than 1.1's 1,192 |
| Placed cells: tile / ECO top / all | 17,115 / 15,379 / 152,299 | 17,455 / 15,525 / 155,165 (spares included) | |
| ECO 1: cells added, removed, moved; nets routed again | 107, 48, 0; 346 | 105, 48, 0; 236 | at most 136, 48, 0; 500 |
| ECO 2: cells added, removed, moved, resized; nets routed again | | 0, 0, 0, 0; 8 | 0, 0, 0, 0; at most 10 (the record's bound; at most 300) |
| ECO 2: spares used; masks changed | | one INVx4, one NAND2x1, one OA21x2 (group 2); M1 to M5 and V1 to V4 | metal only |
| ECO 2 bench run `config_words`; planted bugs | | 72 words matched; 7 of 7 caught | every word; each bug caught |
| Global-route overflow, first / incremental route | 0 / one gcell edge one track over | 0 / 0 | 0 |
| IR drop, top (sum with the tile) | 1.316% (1.751%) | 1.316% (1.630%) | 2% (3%) |
| SLVT share, tile / top (spares left out) | 10.0% / 1.1% | 6.6% / 0.9% | 28% |
| Worst edge into or over a tile (SS / TT / FF) | 176.5 / 139.2 / 132.4 ps | 169.2 ps worst (SS) | at most 200 ps |
| Scan chains | 37 at the top, 4 a tile | the same, every chain shifted; 16 and 14 spare flops off the chains | 1,000 flops |

The tile's power rose by 0.145 mW (2.1%): its clock network by 0.058 mW (the tree reaches 16 more flops, 408 clock
buffers against 374), its registers by 0.057 mW, the spares by 0.023 mW, hold buffers by 0.008 mW, while the flow's
buffers fell by 0.017 mW and leakage fell from 0.044 to 0.038 mW with the SLVT share. The top's own cells and banks
fell by 0.05 mW, so the top with its tiles rose by 1.1 mW (1.0%), almost all of it the tiles'. The top's power is an
estimate, since the banks have a typical view only.

Open items:

- The 200 ps edge into and over the tiles rests on a random sum of couplings (the plan, section Edges over the
  tiles); no timing run here models crosstalk, also not for ECO 2's nets.
- No spare flop has been used by a change, so the scan and clock treatment of a used spare flop is untried.
  The top has no spare on `fab_clk`.
- The tile's clock tree and cell sizes were not recovered; its power rose by 2.1% with the spares and the wider
  hold margin. The top's power is an estimate from the banks' typical view.
- The integration notes' figures of registers, clock tree and timing are release 1.2's; release 1.3's are in this
  table and the release record.
- ECO 1's netlist change reports 5 gcell edges over the adjusted capacity in its own first route, which the stage's
  last route then clears; routes rebuilt from detailed wiring read 26 tracks over the adjusted capacity on load.
- The ECO configuration registers have no reset, which no output shows. No mutant of the sign-off's draw lies in
  the ECO fields; the planted bugs stand in for them. The sign-off's faults check sees every ECO 2 bug caught first by
  the workload or model run; `runs/18-eco2.rst` shows each caught by the new run alone.
- Carried from release 1.0: six mutant survivors of the top's draws (19, 25, 91, 99, 100, 108) and seven of the
  tile's (1, 6, 18, 93, 95, 96, 98) can't change the ports; the P = 1 build is simulated at the top by the core
  integration bench only; the IR drop is fed at the top's M9 pins as ideal sources.
- No limit misstated the requirements, and `signoff/pending` is empty.

How each release is rebuilt: `make signoff` at this commit builds release 1.3's tile and top from a clean checkout,
applies ECO 1 and then ECO 2, signs off `pie_tile`, `pie_top`, `pie_top_eco1` and `pie_top_eco2` (release 1.3's
top) and runs the project's checks on every top; `make handoff` builds the release 1.3 set. Release 1.2 is rebuilt
by checking out `a6a07c3` and running `make signoff` and `make handoff` there, release 1.1 likewise at `545a651`, and
release 1.0 at `a5c1cbd`.

## Release 1.2

**Release 1.2 is commit `a6a07c3`. It takes out the cells of both levels' layouts that served no stated requirement,
with the RTL and the bench of release 1.1 unchanged, and carries ECO 1 onto the recovered top.** The layout tool's
own edge guard on nets into and over the tiles is off; the edge those nets must keep (200 ps, the plan, section Edges
over the tiles) is stated in the tile's constraints and carried by its views to the top's repairs. Both levels stitch
their scan chains by clock-gate domain, the registers behind the coefficient port's inputs are clocked one tree
stage earlier, hold repair pads only the ends that miss its margin, and the repairs on routed wires keep 7 ps of
hold, from the gap between the flow's and sign-off's extraction measured on release 1.1's layouts. ECO 1 was applied
to the recovered top by its scripted stage and `eco/` patches, with three changes to the stage that the recovery
required (`runs/14-recovery.rst`). A run from a fresh clone with an empty `build/` gave SIGNOFF PASS for `pie_tile`
(27 passed), `pie_top` (29) and `pie_top_eco1` (31) under the release bars, with every recorded figure compared, and
the project's checks passed (17 passed, 0 failed); `make handoff` then built the release 1.2 set
(`runs/15-release-1.2.rst`). The lock check had no locked copy beside that clone and was not applicable there;
`signoff lock` passes in the working tree. The figures below come from that run of commit `a6a07c3`, and the counts
from the census of its layouts (`runs/13-census.rst` for release 1.1's); the commits after `a6a07c3` add records
and documents only.

| Figure | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|
| Verdicts, tile / top / ECO top | SIGNOFF PASS | SIGNOFF PASS, all three | SIGNOFF PASS |
| Top flow-added buffers and inverters (ECO top) | 9,939 (9,926 before the ECO) | 3,890 | at most 6,000 |
| Top hold buffers (ECO top) | 983 | 307 | at most 600 |
| Tile hold buffers on scan paths | 815 | 52 | at most 407, and fewer in all |
| Tile hold buffers in all | 1,192 | 369 | fewer |
| Tile power at TT | 7.0861 mW | 7.0603 mW (-0.026 mW, -0.4%) | lower, drop stated |
| Top power at TT with tiles (estimate, ECO top) | 112.916 mW | 112.224 mW (-0.692 mW, -0.6%) | lower, drop stated |
| Setup WNS at SS, tile / top / ECO top / flat | +32.3 / +83.6 / +69.5 / +32.3 ps | +33.5 / +93.5 / +91.9 / +33.5 ps | at least +30 ps |
| Hold WNS at FF, tile / top / ECO top / flat | +5.9 / +8.4 / +4.3 / +4.3 ps | +6.5 / +6.4 / +6.4 / +6.4 ps | at least +5 ps |
| Placed cells, tile / ECO top / all | 17,922 / 21,438 / 164,814 | 17,115 / 15,379 / 152,299 | |
| ECO 1: cells added, removed, moved; nets routed again | 90, 48, 0; 294 | 107, 48, 0; 346 | at most 136, 48, 0; 500 |
| Worst edge into or over a tile (SS / TT / FF) | 74.7 / 60.7 / 55.9 ps (no limit) | 176.5 / 139.2 / 132.4 ps | at most 200 ps |
| IR drop, top (sum with the tile) | 1.315% (1.678%) | 1.316% (1.751%) | 2% (3%) |
| SLVT share, tile / top | 4.4% / 13.0% | 10.0% / 1.1% | 28% |
| Outlines, channels, global-route overflow | as release 1.0 | unchanged; overflow 0 in the global route's final report, one gcell edge one track over after the incremental route, as in release 1.1 | 0 |
| Scan chains | 37 at the top, 4 a tile | the same count, at most 832 flops, every chain shifted | 1,000 flops |
| Hand-off SDC read back (flow parasitics), func setup / hold | tile +26.2 / +6.0, top +60.3 / +5.1 ps | tile +27.4 / +5.5, top +93.2 / +7.9 ps | |

The power falls little because the banks (49.6 mW, untouched) and the tiles' registers, logic and clock network
take almost all of the top's figure, and most of the buffers taken out switched only with their scan paths. The tile's leakage rose from 0.034
to 0.044 mW with its SLVT share, while its switching and internal power fell. The top's power is an estimate, since
the banks have a typical view only.

Open items:

- Hold margin: on release 1.2's ECO top, sign-off read hold up to 2.91 ps below the flow at an endpoint under 10 ps
  (`tile_rst_n[0]`'s scan input), more than the 2 ps that the 7 ps margin of the repairs on routed wires allows
  for. Sign-off reads +6.4 ps there, since no routed endpoint sits at the margin, but the margin does not guarantee
  +5 ps in general (`runs/14-recovery.rst`, section The hold margin).
- The 200 ps edge into and over the tiles rests on a random sum of the couplings to the tiles' M6 wires and on the
  extraction rules (the plan, section Edges over the tiles); no timing run here models crosstalk.
- The tile's SLVT share rose from 4.4% to 10.0% and its leakage from 0.034 to 0.044 mW. Its clock tree and cell
  sizes were not recovered, and its power fell by 0.4% only.
- The top's power is an estimate from the banks' typical view, as before.
- ECO 1's repair branch did real work on the recovered top (routed hold -18.6 ps at the new flops, 13 endpoints,
  17 hold buffers). No mutant of the sign-off's draw lies in the ECO's new fields; seven planted bugs of them fail
  the bench instead. The ECO's configuration registers have no reset, which no output shows.
- Carried from release 1.0: six mutant survivors of the top's draws (19, 25, 91, 99, 100, 108) and seven of the
  tile's (1, 6, 18, 93, 95, 96, 98) can't change the ports (`runs/04-top-mutants.rst`, `runs/09-clean-signoff.rst`);
  the P = 1 build is simulated at the top by the core integration bench only; the IR drop is fed at the top's M9
  pins as ideal sources, since no bump map of the chip was available.
- No limit misstated the requirements, and `signoff/pending` is empty.

At commit `a6a07c3`, `make signoff` builds release 1.2's tile and top from a clean checkout, applies ECO 1 to the
top, signs off `pie_tile`, `pie_top` (the recovered top) and `pie_top_eco1` (release 1.2's top) and runs the
project's checks; `make handoff` there builds the release 1.2 set.

## Release 1.1

**Release 1.1 is commit `545a651`. It is release 1.0 with ECO 1: the commit status word carries the configuration that
the committed tone ran with** (`store_xh` in bit 17, `warm_start` in bit 16, `iterations` in bits 15:12; the
interface specification, section Status words). The change was made as a functional ECO on release 1.0's routed
`pie_top`: a patch to a copy of the RTL, bench and model (`eco/`), the patched RTL synthesized as the ECO's reference
netlist, and a scripted ECO stage that has the routed top take on the change with every release cell locked, puts
the fifteen new flops into scan chain 34 behind three new clock gates, routes only the changed nets and runs the
ECO stage's repair. The tile is release 1.0's. A run from a fresh clone with an empty `build/` gave SIGNOFF PASS for
`pie_tile`, `pie_top` and `pie_top_eco1` under the release bars, with every recorded figure compared, and the
project's checks passed on both tops (14 passed, 0 failed); `make handoff` then built the release 1.1 set with its
SDC read back (`runs/12-release-1.1.rst`). The figures below come from that run of commit `545a651`, which equal
those that the ECO's sign-off recorded at `988741b`; the commits after `545a651` add records and documents only.

| Figure (sign-off) | Release 1.0 top | Release 1.1 top (ECO 1) | Bound |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS | |
| Setup WNS at SS / FF | +83.6 / +175.3 ps | +69.5 / +173.9 ps | 0 |
| Hold WNS at SS / FF | +22.2 / +8.4 ps | +22.2 / +4.3 ps | 0 |
| Flat setup / hold, both levels | +32.3 / +5.9 ps | +32.3 / +4.3 ps | 0 |
| Cells added, removed, moved, resized | | 90, 48, 0, 0 | at most 136, 48, 0 |
| Nets routed again | | 294 | at most 500 |
| Placed cells of the top | 21,396 | 21,438 | |
| Scan chain 34 | 626 flops | 641 flops (the new ones) | 1,000 |
| Power at TT (estimate: bank view) | 112.9 mW | 112.9 mW | |
| IR drop, top (sum with the tile) | 1.315% (1.678%) | 1.315% (1.678%) | 2% (3%) |
| New bench run `config_change` | | 38 commit words checked | at least 38 |

The setup figure fell because the coefficient port's `xh_q` now also drives the status bit, and its worst path into
a bank's request gate has more load; hold at FF fell on a release scan path whose capture leaf is fed from the net
that the new clock gates load. The run record is `runs/11-eco1.rst`, with the trials of the clock-gate hookup, in
the first of which the ECO stage's repair found hold at -83.8 ps and added 153 hold buffers.

At commit `545a651`, `make signoff` builds release 1.0's databases from a clean checkout, applies ECO 1, and signs
off `pie_tile`, `pie_top` (release 1.0's top) and `pie_top_eco1` (release 1.1's top), then runs the project's checks
on both tops; `make handoff` there builds the release 1.1 set and `make handoff-1.0` the release 1.0 set.

## Release 1.0

**Release 1.0 is commit `a5c1cbd`. `pie_tile` and `pie_top` both give SIGNOFF PASS** under the sign-off command's
release bars (`--release`) in a run from a fresh clone with an empty `build/`, with the outline goals of the
specification and every main figure compared with the record, and the project's own checks pass
(`runs/10-release.rst`). The figures below were recorded in `runs/signoff.csv` by the clean sign-off run of commit
`88f7239` (`runs/09-clean-signoff.rst`), which the release run repeated exactly; the commits between `a5c1cbd` and
ECO 1 add records and documents only. The RTL is frozen (see the plan, section RTL freeze), and ECO 1 changes a copy
of it. The targets below hold for release 1.1 too, with the top's figures of the release 1.1 table.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 888.89 ps | tile +32.3 ps, top +83.6 ps, flat +32.3 ps | sign-off tile, top; flat timing |
| Hold at FF | 0 ps | tile +5.9 ps, top +8.4 ps, flat +5.9 ps (worst of both corners) | sign-off tile, top; flat timing |
| Fabric clock, scan shift | 2,000 ps, 10 ns | met in both modes at SS, TT and FF | sign-off top (slack) |
| Uncertainty, OCV, bank derate | 27/8 ps, 5%, 10% | as stated in the constraints | sign-off sdc |
| Coefficient port budget | 578 ps in and out | met, pins registered | sign-off top (slack, sdc) |
| Stream port budget | 900 ps in and out | met | sign-off top |
| Shuffle paths, no exceptions | positive slack | setup >= +118.5 ps, hold >= +50.9 ps | flat timing |
| Tone time at two iterations | 1,200 cycles | 1,024 cycles | bench `workload` |
| Fetch latency | 5 cycles | 4 cycles | plan, bench |
| SLVT share | 28% per level | tile 4.4%, top 13.0% | `make signoff-scripts` |
| Tile outline | at most 4,600 um2, near-square, 60% start | 67.39 x 67.50 um = 4,549 um2, 59.8% start, 67.2% routed | sign-off goals, check-floorplan |
| Top outline | at most 63,500 um2, about 3:2 | 204.66 x 306.99 um = 62,829 um2 (1.50) | sign-off goals, check-floorplan |
| Channels between tiles | 12 um | 10.79 um | check-floorplan |
| Global-route overflow at the top | 0 | 0 | flow (grt) |
| Static IR drop (2% top + 1% tile) | 3% | 1.315% + 0.364% = 1.678% | sign-off ir; IR sum |
| Power at TT (estimate: bank view) | | tile 7.09 mW, top 112.9 mW | sign-off power |
| DRC, LVS, routing | clean | clean at both levels | sign-off decks, routing |
| Scan | full, chains <= 1,000 | tile 4 x 819, top 37 chains | scan shift check |
| Placed cells | about 217,000 planned | 8 x 17,922 + 21,396 = 164,772 | sign-off placement |

The plan's cell estimate was high: the tile synthesizes to 15,465 cells at P = 2, not 25,000 (see
`runs/01-tile-first-synthesis.rst`). Bank timing and power rest on the SRAM's typical view, so those figures are
estimates.

Signed off in release 1.0: both levels, every check of the sign-off command (tile 28 passed, top 30 passed, the record included;
the rest not applicable, with the command's reasons) and the project's scan shift, four-state control, SLVT share,
flat timing and IR sum checks. `signoff/pending` is empty.

The release contains the RTL and testbench, the bit-exact model and vectors, constraints per level and mode, the
flow from synthesis to GDS with its ECO stage, the sign-off configurations and records, the project's checks, the
plan, interface and integration notes, and `make handoff`, which builds per level the GDS, LEF, Liberty at three
corners, netlist, SPEF, layout database, stand-alone SDC per mode, pin order and a manifest, with the SDC read back (read-back figures in `runs/10-release.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It builds both ECOs' patched sources and runs the model's tests, the unit benches (tile, stream side, core at
P = 2 and P = 1), the sign-off command's function checks (lock, design, bench, coverage, mutants) at both levels and
on the ECO 1 and ECO 2 tops, the flow of both levels through placement (the top on the routed tile), the floorplan
and scan check, the equivalence of the placed tile with its RTL, the early sign-off of both levels, and both ECO
stages on the routed tops with the scan shift through their chains. It ends on one line `N passed, N failed` and
takes about 25 minutes (a clean clone of `94bfd8a`, 20 passed, 0 failed in 30 minutes, sharing the machine with
the release run).

`make signoff` rebuilds every level from a clean checkout to GDS, applies ECO 1 and then ECO 2 (about 15 minutes at
eight threads) and runs the sign-off command on the tile, then on the top, the ECO 1 top and the ECO 2 top side by
side (`SIGNOFF_TOP_THREADS` each), then the project's own checks (`make signoff-scripts`): scan shift, known
control outputs, SLVT share with the spares left out, flat timing, IR drop sum and the edge into the tiles on every
top, and the buffer census, spares apart, against release 1.2's targets. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` (it can't be given with `--release`). `make handoff` then builds the release 1.3 hand-off set in
`build/handoff/` (see `doc/integration.rst`), and `make spare-pictures` draws `runs/spares-tile.png` and
`runs/spares-top.png`.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD and KLayout with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). Only SIGNOFF PASS counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | ECO 1's and ECO 2's patches to the RTL, bench and model, and their planted bugs |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors (`tests/cases/`, written by `model/gen_cases.py`) |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts per level |
| `scripts/` | floorplan check, scan trace, flat timing, edge check, SLVT share, IR sum, CI, hand-off set, buffer census and its targets, hold gap, worst paths |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | plan, interface, review, run records |
