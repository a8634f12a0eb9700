# Athi-PIE

Athi-PIE is the precoder inversion engine of a 16-line G.fast vectoring chip. For every tone it inverts the
normalized 16x16 complex channel matrix by Newton-Schulz iterations, X <- X(2I - GX), starting from the tone's live
precoder or from 2I - G, and commits the result to the precoder's coefficient store as a whole matrix. It runs at
1.125 GHz in ASAP7 as eight instances of the hardened tile `pie_tile` (two complex multiply-accumulate elements
each) around the top `pie_top`, which holds eight 256x64 SRAM banks, the operand shuffle, the sequencer, the
coefficient port and the packet interface on a 500 MHz fabric clock. A 1.25 GHz grade of the same design
(`pie_tile_1250` and `pie_top_1250`, with `clk` at 800 ps) is built beside it from the same commit and in the same
floorplan.

<img src="doc/pie_top.png" width="300" alt="Routed pie_top: eight tiles around the central column of banks and logic">

## Targets and results

**Release 2.0 is commit `6aa0ba0`: the block's next base-layer version, with four levels, `pie_tile` and `pie_top` at
1.125 GHz and `pie_tile_1250` and `pie_top_1250` at 1.25 GHz, all SIGNOFF PASS.** ECO 1 and ECO 2 of release 1.3
are now in the base RTL, and the read selects are built as a tree, so both grades build from one `rtl/`; both tops'
synthesized netlists are proved equal to release 1.5's 1.25 GHz top sources (`runs/27-fold.rst`). The 1.125 GHz top
is laid out afresh with the bank stack opened at its middle, as the 1.25 GHz top was in release 1.5, which takes its
tightest routing area from 103% to 96% of what detailed routing can fill, 95% and 97% at two other placement seeds
(the plan, section Release 2.0: one RTL, the opened stack at 1.125 GHz; `runs/28-top-seeds.rst`). Both tops get
fresh spare groups with flops on `fab_clk`, are timed in the flow on the extractor that sign-off uses, and keep the
flow's hold at the banks within 1 ps of sign-off's. Both tiles and the 1.25 GHz top rebuild byte for byte from
release 1.5. The ECO tops `pie_top_eco1` and `pie_top_eco2` are retired; release 1.5 (`41f658d`) is the last
commit that builds them. A run from a fresh clone with an empty `build/`, beside the locked copy, signed off every
level under the release bars with the lock and every recorded figure compared, passed the project's checks on both
grades and built both hand-off sets (`runs/31-release-2.0.rst`). The release history, with each release's own
table, is in [doc/releases.rst](doc/releases.rst).

- Figures: release 2.0's run of commit `6aa0ba0`, which equal the record runs on the same final layouts
  (`runs/28-top-seeds.rst` to `runs/30-hold-agreement-2.0.rst`). The commits after `6aa0ba0` add records and
  documents only.

| Target (statement of work) | 1.125 GHz grade | 1.25 GHz grade | Run or check |
|---|---|---|---|
| Core clock setup at SS 0.63 V 100 C, `clk` at 888.89 ps or 800 ps (project margin +30 ps) | tile +42.9, top +59.4, flat +43.0 ps | tile +38.9, top +57.8, flat +38.9 ps | sign-off timing of each level, flat timing |
| Hold at FF 0.77 V 0 C (sign-off goal +5 ps) | tile +8.6, top +7.8, flat +7.4 ps | tile +8.8, top +6.9, flat +8.5 ps | sign-off timing of each level, flat timing |
| Fabric clock 500 MHz, scan shift 100 MHz | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | sign-off timing of the tops |
| Uncertainty 27 ps setup and 8 ps hold, OCV 5%, bank derate 10% | as stated in the constraints | as stated in the grade's constraints | sign-off sdc |
| Coefficient port budget in and out, 578 ps at 1.125 GHz, 520 ps at 1.25 GHz | met, every pin registered, inputs +61.5 ps and outputs +116.8 ps | met, every pin registered, inputs +58.1 ps and outputs +100.2 ps at 520 ps (at 578 ps: +0.1 and +42.2 ps) | sign-off timing, path classes (`runs/29-path-classes.rst`) |
| Stream ports, 900 ps in and out | met, +706.7 ps | met, +708.2 ps | sign-off timing of the tops |
| Shuffle paths single-cycle, with no multicycle or false path | no exception, read +158.6 ps and write +169.8 ps at SS, hold +100.4 and +64.4 ps at FF | no exception, read +125.4 ps and write +100.5 ps at SS, hold +89.3 and +82.7 ps at FF | flat timing, sign-off sdc |
| Tone time at two iterations, at most 1,200 cycles | 1,024 cycles | 1,024 cycles | bench `workload` |
| Fetch latency, bank address to operand register, at most 5 cycles | 4 cycles | 4 cycles | fetch latency check |
| Accumulate, a single-cycle loop | single-cycle, worst +83.3 ps at SS | single-cycle, worst +53.1 ps at SS | accumulate check |
| SLVT at most 28% of the cells at each level | tile 6.6%, top 4.7% (spares left out) | tile 6.9%, top 2.8% (spares left out) | SLVT share check |
| Tile outline near-square at 60% start, routed on M1 to M6 (at most 4,600 um2) | 67.39 x 67.50 um = 4,549 um2, 59.8% start | the same, 59.8% start, 66.4% at sign-off | sign-off goals, floorplan check |
| Top outline about 3:2, routed to M7, M8 and M9 for power (at most 63,500 um2) | 204.66 x 306.99 um = 62,829 um2 (1.50) | the same | sign-off goals, floorplan check |
| Channels between tiles at most 12 um | 10.79 um | 10.79 um | floorplan check |
| Global-route overflow at the top 0 | 0 in the first and incremental routes and over the whole layout after the ECO stage; tightest area 96%, 96% and 96% (release 1.5: 103%), 95 to 97% at placement seeds 2 and 3 | 0 in the first and incremental routes and in the ECO stage's route; tightest area 96% and 95%, 99% and 96% at placement seeds 2 and 3 | global route reports, strip measure |
| Static IR drop 2% top + 1% tile, 3% in all, 3 mW a bank (3.34 mW at 1.25 GHz) | 1.321% + 0.315% = 1.636% | 1.467% + 0.308% = 1.774% at 3.34 mW a bank | sign-off ir, IR sum |
| DRC and LVS clean | clean at both levels (DRC on a draw of windows) | clean at both levels (DRC on a draw of windows) | sign-off decks |
| Full scan, chains of at most 1,000 flops | tile 4, top 37 chains of at most 832 flops, every chain shifted, 16 and 18 spare flops off the chains | tile 4, top 37 chains of at most 824 flops, every chain shifted, 16 and 15 spare flops off the chains | scan shift check |
| Placed cells (about 217,000 estimated) | 8 x 17,455 + 16,290 = 155,930, spares included | 8 x 17,484 + 16,213 = 156,085, spares included | sign-off placement, census |
| Power at TT, stated | tile 7.2055 mW, top with tiles 113.98 mW (estimate from the banks' typical view; release 1.5: 113.35 mW) | tile 7.9056 mW, top with tiles 125.63 mW (estimate) | sign-off power |
| Verdicts, SIGNOFF PASS at every level and the project's checks passed | SIGNOFF PASS for `pie_tile` (28 passed) and `pie_top` (31) | SIGNOFF PASS for `pie_tile_1250` (28 passed) and `pie_top_1250` (31); project checks 24 passed, 0 failed on both grades | `make signoff` with `--release`, release 2.0 |

## Open items

- The 200 ps edge into and over the tiles rests on a random sum of couplings (the plan, section Edges over the
  tiles), and no timing run here models crosstalk. The worst edge is on the outer tiles' `res_data` nets, which
  the tiles drive unbuffered for about 100 um since the repairs' inverters sit at the write selects' end: 194.9 ps
  in the 1.125 GHz top (5.1 ps under the limit) and 191.0 ps in the 1.25 GHz top (`runs/29-path-classes.rst`). The
  repairs never see that edge, because the limit is held at the tile's pin; no fix was tried.
- The configuration registers that ECO 1 added have no reset, which no output shows (they are loaded before any
  commit word carries them). A reset there would be `rst_n` alone (design review, R24); none was added.
- No spare flop has been used by a change, so the scan and clock treatment of a used spare flop is untried.
- The tile's clock tree and cell sizes were not recovered since release 1.3's spares and wider hold margin (+2.1%
  of tile power). The tops' power is an estimate from the banks' typical view.
- The 1.125 GHz top's routing margin is 3 points at its worst seed (97%), the 1.25 GHz top's 1 point (99% at seed
  2). Both rest on the opened stack and the placer's settings (routing estimate 0.75, bins 0.45).
- The 1.25 GHz grade's coefficient inputs meet release 1.3's 578 ps by only 0.1 ps (its own budget is 520 ps).
- The ECO stage keeps 7 ps of hold margin on both tops, derived as 7 ps on the 1.25 GHz top's layout and 6 ps on
  the 1.125 GHz top's; the layout tool's timer reads up to 0.6 ps above OpenROAD's at a bank's clock pin.
- Six mutant survivors of the top's draw (19, 25, 91, 99, 100, 108, unchanged by the fold) and seven of the tile's
  (1, 6, 18, 93, 95, 96, 98) can't change the ports. Four of the planted bugs in the configuration fields are
  caught by the `config_change` run alone (with `fab_reset` for one).
- The P = 1 build is simulated at the top by the core integration bench only, and the IR drop is fed at the top's
  M9 pins as ideal sources. The integration notes' clock arrivals are timed with fixed edges at the clock pins.
- No lever of the speed grade's plan was needed or tried (targeted SLVT, useful skew, logic changes, a third
  multiplier stage), so their costs stay estimates.
- No limit misstated the requirements, and `signoff/pending` is empty.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit benches (tile, stream side, core at P = 2 and P = 1), the sign-off command's
function checks (lock, design, bench, coverage, mutants) on `pie_tile` and `pie_top` (both grades build from the
same RTL and bench), the flow of both levels through placement (the top on the routed tile), the floorplan and scan
check, the equivalence of the placed tile with its RTL, the scan shift through the placed top's chains and the early
sign-off of both levels, and the same flow, floorplan check and early sign-off for the 1.25 GHz grade's two levels.
It ends on one line `N passed, N failed` and takes about 20 minutes. On a clean clone of `8bd0bef`, sharing the
machine with a sign-off run, it took 19.5 minutes with 16 passed and the placed top's scan shift failed; the trace
did not pass a clock inverter that placement put on a chain, which `e7434d3` fixed, and the step then passed on the
same clone.

`make grade` builds the 1.25 GHz levels `pie_tile_1250` and `pie_top_1250` to GDS in `build/flow/pie_tile_1250/`
and `build/flow/pie_top_1250/`, with their own constraints and the settings in `flow/pie_tile_1250/` and
`flow/pie_top_1250/` on top of the levels' stage scripts (about 5 minutes at eight threads).

`make signoff` rebuilds every level of both grades from a clean checkout to GDS and signs off all four levels in two
lines side by side: `pie_tile` then `pie_top`, and `pie_tile_1250` then `pie_top_1250` (`SIGNOFF_TILE_THREADS` and
`SIGNOFF_TOP_THREADS` each). It then runs the project's own checks (`make signoff-scripts`) on both grades: scan
shift, known control outputs, SLVT share with the spares left out, flat timing, IR drop sum and the edge into the
tiles on both tops, the accumulate loop of each tile, the fetch latency of the RTL, the buffer census, spares apart,
against release 1.2's targets, and the flow's hold on each top against its sign-off run.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (it can't be given with `--release`). `make handoff` then builds the
hand-off set of each grade in `build/handoff/` and `build/handoff-1250/` (see `doc/integration.rst`).

Measurements and pictures: `make strip` and `make strip-1250` measure each top's routing demand in the strip between
the bank columns (the plan, section Routing margin at the shuffle's centre), `make seeds-grt`, `make seeds` and
`make seeds-1250` build and measure each top at placement seeds 2 and 3, `make path-classes` and
`make path-classes-1250` give the slack by path class, `make hold-agreement` and `make hold-agreement-1250` compare
the flow's hold with sign-off's, `make equiv-top`, `make equiv-top-1250` and `make equiv-fold` prove the tops'
synthesized netlists equal to the RTL and to release 1.5's 1.25 GHz top sources (this one needs the repository's
history), and `make doc-picture`, `make spare-pictures` and `make grade-picture` draw `doc/pie_top.png`,
`runs/spares-tile.png`, `runs/spares-top.png` and `runs/pie_top_1250.png`.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD and KLayout with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). Only SIGNOFF PASS counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors (`tests/cases/`, written by `model/gen_cases.py`), planted bugs (`tests/faults/`) |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC per level and mode, the 1.25 GHz levels' included |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts per level, and the 1.25 GHz levels' settings |
| `scripts/` | floorplan check, scan trace, flat timing, edge check, SLVT share, IR sum, accumulate loop, CI, hand-off set, buffer census and its targets, hold gap and agreement, path classes, strip measure, worst paths |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | plan, interface, integration notes, review, release history, run records |

## Documents

The release history is in [doc/releases.rst](doc/releases.rst), the plan in [doc/plan.rst](doc/plan.rst), the ports
and protocols in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and
the run records in [runs/](runs/runs.rst).
