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

**Release 2.1 (`054b8f7`): the tile recovered for power at both grades, both tops rebuilt on it, and warm tones
that take an earlier result of their index inside the engine.** A warm tone whose latest earlier tone of the same
index is still in the engine takes that result as X0 there, from the running tone's last result words or by a copy
of the undrained result bank, instead of waiting for the commit and reading the store. A range of one tone takes
1,043 cycles a tone at two iterations in both store formats (1,444 and 1,572 before, limit 1,200), and 2,063 at
P = 1 (`runs/35-warm-forward.rst`). Both tops were laid out again on this RTL, and the 1.25 GHz top's early
coefficient-port registers are sized into sign-off's port window. A release run from a fresh clone of `054b8f7` gave
SIGNOFF PASS for all four levels under the release bars with every recorded figure compared, the project's checks
passed on both grades and both hand-off sets were built (`runs/36-release-2.1.rst`). The commits after it add
records and documents only.

The tile's row tags, rounding and result registers and its column-load pin registers sit behind 13 more clock
gates than in release 2.0, and its clock tree is built with leaves of at most 24 sinks within 30 um. At TT on the
workload the tile takes 6.1617 mW at 1.125 GHz and 6.8032 mW at 1.25 GHz, 85.5% and 86.1% of release 2.0's 7.2055
and 7.9056 mW (target: at most 90%). The tile's result pins are loaded in its constraints with the worst routed
result net of release 2.0's tops (26.4 fF) and held to a 149.7 ps edge. The tile keeps its outline, pins and
abstract, so both tops keep their floorplans and hand-off pin orders (the plan, section Power recovery of the tile;
`runs/32-tile-power.rst`, `runs/33-tops-2.1.rst`). The release history, with each release's own table, is in
[doc/releases.rst](doc/releases.rst).

- Figures: the record sign-off runs of `dbb4a3b` (both tiles and the 1.125 GHz top) and `077fd10` (the 1.25 GHz
  top), whose layouts the release run of `054b8f7` rebuilt byte for byte and passed with the same figures, the
  project's checks on them, and the core bench in CI on a clean clone of `077fd10`; release 2.0's figures are in its
  section of the release history.

| Target (statement of work) | 1.125 GHz grade | 1.25 GHz grade | Run or check |
|---|---|---|---|
| Core clock setup at SS 0.63 V 100 C, `clk` at 888.89 ps or 800 ps (project margin +30 ps) | tile +46.5, top +76.4, flat +46.5 ps | tile +31.1, top +57.9, flat +31.1 ps | sign-off timing of each level, flat timing |
| Hold at FF 0.77 V 0 C (sign-off goal +5 ps) | tile +8.7, top +8.3, flat +6.5 ps | tile +8.5, top +6.5, flat +7.0 ps | sign-off timing of each level, flat timing |
| Fabric clock 500 MHz, scan shift 100 MHz | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | sign-off timing of the tops |
| Uncertainty 27 ps setup and 8 ps hold, OCV 5%, bank derate 10% | as stated in the constraints | as stated in the grade's constraints | sign-off sdc |
| Coefficient port budget in and out, 578 ps at 1.125 GHz, 520 ps at 1.25 GHz | met, every pin registered, inputs +77.7 ps and outputs +114.1 ps | met, every pin registered, inputs +58.5 ps and outputs +94.0 ps at 520 ps (at 578 ps: +0.5 and +36.0 ps) | sign-off timing, path classes (flow parasitics) |
| Stream ports, 900 ps in and out | met, +623.5 ps | met, +688.5 ps | path classes (flow parasitics) |
| Shuffle paths single-cycle, with no multicycle or false path | no exception; read +180.7 ps and write +182.2 ps at SS, hold +99.2 and +68.4 ps at FF | no exception; read +123.9 ps and write +116.6 ps at SS, hold +101.4 and +62.9 ps at FF | flat timing, sign-off sdc |
| Tone time at two iterations, at most 1,200 cycles, worst over the cold workload and warm tones over a range of one tone | 1,043 cycles (cold 1,024, warm 1,043 in both store formats; 1,171 where the store format alternates) | the same cycles | locked bench `workload`, core bench phases 10 and 11 |
| Fetch latency, bank address to operand register, at most 5 cycles | 4 cycles | 4 cycles | fetch latency check |
| Accumulate, a single-cycle loop | single-cycle, worst +80.0 ps at SS | single-cycle, worst +51.1 ps at SS | accumulate check |
| SLVT at most 28% of the cells at each level | tile 7.6%, top 1.9% (spares left out) | tile 11.8%, top 12.3% (spares left out) | SLVT share check |
| Tile outline near-square at 60% start, routed on M1 to M6 (at most 4,600 um2) | 67.39 x 67.50 um = 4,549 um2, 59.8% start | the same, 59.8% start, 66.4% at sign-off | sign-off goals, floorplan check |
| Top outline about 3:2, routed to M7, M8 and M9 for power (at most 63,500 um2) | 204.66 x 306.99 um = 62,829 um2 (1.50) | the same | sign-off goals, floorplan check |
| Channels between tiles at most 12 um | 10.79 um | 10.79 um | floorplan check |
| Global-route overflow at the top 0, tightest area under 100% at three seeds | 0 at every seed and route; tightest area 93%, 95% and 94% in the first and incremental routes, 91%, 93% and 94% after the ECO stage | 0 at every seed and route; tightest area 92%, 94% and 95% in the first routes, 92%, 94% and 96% in the incremental routes, 94%, 94% and 96% after the ECO stage | strip measure, `runs/35-warm-forward.rst` |
| Static IR drop 2% top + 1% tile, 3% in all, 3 mW a bank (3.34 mW at 1.25 GHz) | 1.319% + 0.228% = 1.547% | 1.462% + 0.316% = 1.777% at 3.34 mW a bank | sign-off ir, IR sum |
| DRC and LVS clean | clean at both levels (DRC on a draw of windows) | clean at both levels (DRC on a draw of windows) | sign-off decks |
| Full scan, chains of at most 1,000 flops | tile 4, top 37 chains, every chain shifted, 16 and 13 spare flops off the chains | tile 4, top 37 chains, every chain shifted, 16 and 11 spare flops off the chains | scan shift check |
| Placed cells (about 217,000 estimated) | 8 x 16,843 + 17,118 = 151,862, spares included | 8 x 16,624 + 17,555 = 150,547, spares included | sign-off power's instance table |
| Power at TT, stated (tile target at most 90% of release 2.0's) | tile 6.1617 mW (85.5% of 7.2055), top with tiles 105.74 mW (estimate from the banks' typical view; release 2.0: 113.98 mW) | tile 6.8032 mW (86.1% of 7.9056), top with tiles 117.07 mW (estimate; release 2.0: 125.63 mW) | sign-off power, `runs/32-tile-power.rst` |
| Edge into and over the tiles at SS, at most 185 ps (limit 200 ps) | 149.8 ps on a result net | 150.3 ps on a result net | edge check |
| Verdicts, SIGNOFF PASS at every level and the project's checks passed | SIGNOFF PASS for `pie_tile` (27 passed) and `pie_top` (30), record runs | SIGNOFF PASS for `pie_tile_1250` (27 passed) and `pie_top_1250` (30), record runs; project checks 24 passed, 0 failed on both grades | record runs; release run of `054b8f7`: 28, 31, 28 and 31 passed, checks 24 passed, 0 failed |

## Open items

- The tops' sign-off mutants of the new sequencer logic 22 and 105 (`copy_busy` never set or cleared at once) and
  109 (`forward_drop` taking any set's drop) survive the locked bench and the core bench. In every state that we
  found reachable, a copy runs ahead of the GX writes of the tone that may start beside it (one word a cycle against
  eight in sixteen), no second copy can fall due within the first one's last writes, and a load can only be dropped
  in the set that receives a forward, so no test was found that tells them apart. Mutants 24 and 91 of the same
  logic survive the locked bench and are killed by the core bench (phases 14 and 12). The other survivors are the
  earlier kinds: top 19, 28 and 92 in the tiles' column-load decode, 99 in the result-write stage and 108 in the
  stream FIFO's read side, tile 3, 7, 17, 93, 95, 97 and 100, and tile 103 of `pie_tile`'s draw (element 1's
  `operand_valid` stuck at 1), which the tile's unit bench kills.
- A warm tone that arrives after the earlier tone of its index has finished waits for the copy of that result
  (128 cycles, more while the drain reads the same bank) and then its column load; no target covers that case, and
  it no longer waits for the commit. Where the store format alternates between warm tones of one index, a tone
  takes 1,171 cycles at two iterations (the X^H drain is 128 cycles longer), within the 1,200.
- The tile's port registers sit up to 5.3 ps (1.125 GHz) and 5.9 ps (1.25 GHz) from the registers' mean clock
  arrival, where release 2.0's sat 3.0 and 2.1 ps (sign-off's limit is 30 ps; the plan asks for no growth). A tighter
  skew limit, moving the port registers onto other leaves and larger clusters (3.2 and 3.3 ps for 90 and 180 uW
  more) were tried (`runs/32-tile-power.rst`).
- The tile's fourth lever (a copy of `operand_a` for each pair of partial products, against 88 repair buffers and
  232 uW) and the three-multiplier product were not taken, since the target was met without them.
- The configuration registers that ECO 1 added have no reset (design review, R24). No spare flop has been used by
  a change. No timing run models crosstalk. The tops' power is an estimate from the banks' typical view, and the IR
  drop is fed at the top's M9 pins as ideal sources. The P = 1 build is simulated at the top by the core integration
  bench only.
- The locked pending list (`tb/pending`) holds the one row `*`; the sign-off command takes
  only one list, so no `signoff/pending` is kept, and the misses above are listed here.
- No limit misstated the requirements.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit benches (tile, stream side, core at P = 2 and P = 1), the sign-off command's
function checks (lock, design, bench, coverage, mutants) on `pie_tile` and `pie_top` (both grades build from the
same RTL and bench), the flow of both levels through placement (the top on the routed tile), the floorplan and scan
check, the equivalence of the placed tile with its RTL, the scan shift through the placed top's chains and the early
sign-off of both levels, and the same flow, floorplan check and early sign-off for the 1.25 GHz grade's two levels.
It ends on one line `N passed, N failed` and takes about 20 minutes. On a clean clone of `077fd10`, sharing the
machine with a sign-off run, `.ci/run` under an empty environment took 16 minutes with 17 passed, 0 failed.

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
