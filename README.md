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

**Release 1.5 is commit `41f658d`: release 1.3's four levels at 1.125 GHz (`pie_tile`, `pie_top`, `pie_top_eco1`
and `pie_top_eco2`), built again bit for bit, and the 1.25 GHz grade `pie_tile_1250` and `pie_top_1250` beside
them, all six SIGNOFF PASS.** Release 1.5 gives the grade's top routing margin at the middle of the bank stack, where
release 1.4 stood at 103% of what detailed routing can fill: the read selects are built as a tree, the bank stack is
opened by 40.5 um at its middle, and the placer holds its routing estimate lower (the plan, section Routing margin
at the shuffle's centre). The grade top's routed parasitics now come from the extractor that sign-off uses, so the
flow's hold at the banks agrees with sign-off's. A run from a fresh clone with an empty `build/`, beside the locked
copy, signed off every level under the release bars with the lock and every recorded figure compared, passed the
project's checks on both grades and built both hand-off sets (`runs/26-release-1.5.rst`). The targets are those of
the statement of work, with the grade's own period and coefficient port budget and the project's margins where
noted. Where the 1.125 GHz column gives one top, it is the ECO 2 top, release 1.3's top. The release history, with
each release's own table, is in [doc/releases.rst](doc/releases.rst).

- Figures of both grades: release 1.5's run of commit `41f658d`. Those of the 1.125 GHz grade equal release 1.3's
  (`runs/19-release-1.3.rst`), since its final layouts are the same; those of the grade's tile equal release 1.4's
  (same layout), and those of the grade's top its record run (`runs/24-hold-agreement.rst`,
  `runs/25-strip-fixes.rst`) on the same final layout. The commits after `41f658d` add records and documents only.

| Target (statement of work) | 1.125 GHz grade | 1.25 GHz grade | Run or check |
|---|---|---|---|
| Core clock setup at SS 0.63 V 100 C, `clk` at 888.89 ps or 800 ps (project margin +30 ps) | tile +42.9, top +79.7, ECO 1 top +78.0, ECO 2 top +53.4, flat +43.0 ps | tile +38.9, top +57.8, flat +38.9 ps | sign-off timing of each level, flat timing |
| Hold at FF 0.77 V 0 C (sign-off goal +5 ps) | tile +8.6, top +8.4, ECO 1 top +7.8, ECO 2 top +7.8, flat +7.8 ps | tile +8.8, top +6.9, flat +8.5 ps | sign-off timing of each level, flat timing |
| Fabric clock 500 MHz, scan shift 100 MHz | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | sign-off timing of the tops |
| Uncertainty 27 ps setup and 8 ps hold, OCV 5%, bank derate 10% | as stated in the constraints | as stated in the grade's constraints | sign-off sdc |
| Coefficient port budget in and out, 578 ps at 1.125 GHz, 520 ps at 1.25 GHz | met, every pin registered | met, every pin registered, inputs +57.8 ps and outputs +100.6 ps at 520 ps (timed at 578 ps in the integration notes: +0.1 and +42.2 ps) | sign-off timing and sdc of the tops |
| Stream ports, 900 ps in and out | met | met, +708.2 ps | sign-off timing of the tops |
| Shuffle paths single-cycle, with no multicycle or false path | no exception, within the flat worst of +43.0 ps setup and +7.8 ps hold | no exception, read +125.4 ps and write +100.5 ps at SS, hold +89.3 and +82.7 ps at FF | flat timing, sign-off sdc |
| Tone time at two iterations, at most 1,200 cycles | 1,024 cycles | 1,024 cycles | bench `workload` |
| Fetch latency, bank address to operand register, at most 5 cycles | 4 cycles | 4 cycles | fetch latency check |
| Accumulate, a single-cycle loop | single-cycle, worst +83.3 ps at SS | single-cycle, worst +53.1 ps at SS | accumulate check |
| SLVT at most 28% of the cells at each level | tile 6.6%, top 0.9% (ECO 2 top, spares left out) | tile 6.9%, top 2.8% (spares left out) | SLVT share check |
| Tile outline near-square at 60% start, routed on M1 to M6 (at most 4,600 um2) | 67.39 x 67.50 um = 4,549 um2, 59.8% start | the same, 59.8% start, 66.4% at sign-off | sign-off goals, floorplan check |
| Top outline about 3:2, routed to M7, M8 and M9 for power (at most 63,500 um2) | 204.66 x 306.99 um = 62,829 um2 (1.50) | the same | sign-off goals, floorplan check |
| Channels between tiles at most 12 um | 10.79 um | 10.79 um | floorplan check |
| Global-route overflow at the top 0 | 0 in the first and in the incremental route | 0 in the first and incremental routes and in the ECO stage's route; tightest area 96% and 95% of what detailed routing can fill (release 1.4: 103%), 99% and 96% at placement seeds 2 and 3 | global route reports |
| Static IR drop 2% top + 1% tile, 3% in all, 3 mW a bank (3.34 mW at 1.25 GHz) | 1.316% + 0.315% = 1.630% | 1.467% + 0.308% = 1.774% at 3.34 mW a bank | sign-off ir, IR sum |
| DRC and LVS clean | clean at every level (DRC on a draw of windows) | clean at both levels (DRC on a draw of windows) | sign-off decks |
| Full scan, chains of at most 1,000 flops | tile 4, top 37 chains of at most 832 flops, every chain shifted, spare flops off the chains | tile 4, top 37 chains of at most 824 flops, every chain shifted, 16 and 15 spare flops off the chains | scan shift check |
| Placed cells (about 217,000 estimated) | 8 x 17,455 + 15,525 = 155,165, spares included | 8 x 17,484 + 16,213 = 156,085, spares included | sign-off placement, census |
| Power at TT, stated | tile 7.2055 mW, top with tiles 113.35 mW (ECO 2 top, estimate from the banks' typical view) | tile 7.9056 mW, top with tiles 125.63 mW (estimate); release 1.3 with its dynamic part scaled by 1.25 / 1.125: 8.0019 and 125.79 mW | sign-off power |
| Verdicts, SIGNOFF PASS at every level and the project's checks passed | SIGNOFF PASS for `pie_tile` (28 passed), `pie_top` (30), `pie_top_eco1` (32), `pie_top_eco2` (32) | SIGNOFF PASS for `pie_tile_1250` (28 passed) and `pie_top_1250` (30); project checks 39 passed, 0 failed, on both grades | `make signoff` with `--release`, release 1.5 |

## Open items

Open items of both grades:

- The 200 ps edge into and over the tiles rests on a random sum of couplings (the plan, section Edges over the
  tiles). No timing run here models crosstalk, also not for ECO 2's nets.
- No spare flop has been used by a change, so the scan and clock treatment of a used spare flop is untried.
  Release 1.3's top has no spare on `fab_clk`; the grade's top has three.
- The tile's clock tree and cell sizes were not recovered, and its power rose by 2.1% with the spares and the wider
  hold margin. The top's power is an estimate from the banks' typical view.
- The integration notes' clock arrivals are timed with fixed edges at the clock pins (release 1.1's falling
  edges), about 2 ps below the rising edges of release 1.3's and the grade's layouts.
- ECO 1's netlist change reports 5 gcell edges over the adjusted capacity in its own first route, which the stage's
  last route then clears. Routes rebuilt from detailed wiring read 26 tracks over the adjusted capacity on load.
- The ECO configuration registers have no reset, which no output shows. No mutant of the sign-off's draw lies in
  the ECO fields, and the planted bugs stand in for them. The sign-off's faults check sees every ECO 2 bug caught
  first by the workload or model run, and `runs/18-eco2.rst` shows each caught by the new run alone.
- Carried from release 1.0: six mutant survivors of the top's draws (19, 25, 91, 99, 100, 108) and seven of the
  tile's (1, 6, 18, 93, 95, 96, 98), the same numbers in the grade's draws, can't change the ports, the P = 1 build is simulated at the top by the core
  integration bench only, and the IR drop is fed at the top's M9 pins as ideal sources.
- The grade's top keeps its tightest area under 100% of what detailed routing can fill at three placement seeds,
  but seed 2 comes to 99% at the strip's north neck, beside the inner bank rows, so the margin there is one point.
  It rests on the opened stack and on the placer's settings beside it (routing estimate 0.75, bins 0.45); with the
  release's settings the same fixes came to 100% and 99% (`runs/25-strip-fixes.rst`). The fixes were not built
  into release 1.3's top, which a trial at global route takes from 103% to 98%.
- The grade's coefficient port meets its 520 ps, and at release 1.3's 578 ps its inputs meet by 0.1 ps and its
  outputs by 42.2 ps (integration notes). The inputs keep the release's early clock tap.
- The grade's top places 15 spare groups by release 1.3's rule on its own placement (release 1.3's top: 14), five of
  them with their flop on `fab_clk`.
- The grade's top is timed in the flow on parasitics from the extractor that sign-off uses, since the layout tool's
  own extraction read the banks' hold 3.8 ps above sign-off's; the layout tool's own timer still reads up to 0.5 ps
  above OpenROAD's at the banks' clock pins, and the worst flow-to-sign-off gap within 15 ps of slack is 1.1 ps (on
  a scan input), so the routed-wire ECO keeps 7 ps (`runs/24-hold-agreement.rst`). That margin was derived on one
  layout, where the release's 9 ps came from several.
- The grade top's worst edge into a tile rose from 179.5 ps to 191.0 ps, on the tiles' `res_data` nets at SS, 9 ps
  under the 200 ps limit; its cause was not traced.
- No lever of the speed grade's plan was needed or tried (targeted SLVT, useful skew, logic changes, a third
  multiplier stage), so their costs stay estimates. The grade's first tile layout ran before the review of its plan
  had ended.
- No limit misstated the requirements, and `signoff/pending` is empty.

## Building and testing

The test command, which CI runs, is:

    make ci

It builds both ECOs' patched sources and runs the model's tests, the unit benches (tile, stream side, core at
P = 2 and P = 1), the sign-off command's function checks (lock, design, bench, coverage, mutants) at both levels and
on the ECO 1 and ECO 2 tops, the flow of both levels through placement (the top on the routed tile), the floorplan
and scan check, the equivalence of the placed tile with its RTL and the early sign-off of both levels, the same flow,
floorplan check and early sign-off for the 1.25 GHz grade's two levels, and both ECO stages on the routed tops with
the scan shift through their chains. It ends on one line `N passed, N failed` and takes about 25 minutes (a clean
clone of `78f3c8a`, which builds the same layouts as the release commit, 24 passed, 0 failed in 30 minutes,
sharing the machine with a sign-off run).

`make grade` builds the 1.25 GHz levels `pie_tile_1250` and `pie_top_1250` to GDS in `build/flow/pie_tile_1250/`
and `build/flow/pie_top_1250/`, with their own constraints and the settings in `flow/pie_tile_1250/` and
`flow/pie_top_1250/` on top of the levels' stage scripts (about 8 minutes at eight threads).

`make signoff` rebuilds every level of both grades from a clean checkout to GDS, applies ECO 1 and then ECO 2
(about 17 minutes at 14 threads) and signs off all six levels in two lines side by side: `pie_tile`, then `pie_top`,
`pie_top_eco1` and `pie_top_eco2`, and `pie_tile_1250`, then `pie_top_1250` (`SIGNOFF_TILE_THREADS` and
`SIGNOFF_TOP_THREADS` each). It then runs the project's own checks (`make signoff-scripts`) on both grades: scan
shift, known control outputs, SLVT share with the spares left out, flat timing, IR drop sum and the edge into the
tiles on every top, the accumulate loop of each tile, the fetch latency of each top's RTL, the buffer census,
spares apart, against release 1.2's targets, and the flow's hold on the grade's top against its sign-off run. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (it can't be given
with `--release`). `make handoff` then builds the hand-off set of each grade, release 1.3's tile and ECO 2 top in
`build/handoff/` and the grade's tile and top in `build/handoff-1250/` (see `doc/integration.rst`).
`make spare-pictures` draws `runs/spares-tile.png` and `runs/spares-top.png`, and `make grade-picture` draws
`runs/pie_top_1250.png`.
`make strip-1250` measures the grade top's routing demand in the strip between the bank columns (the plan, section
Routing margin at the shuffle's centre), `make seeds-1250` builds and measures the grade top at placement seeds 2 and
3, `make strip-tree` builds release 1.3's top with the same fixes to its global route for a record, and
`make hold-agreement-1250` compares the flow's hold on the grade top with its sign-off run.
`make equiv-top-1250` and `make equiv-top-1250-tree` prove the grade top's synthesized netlist equal to the grade's
RTL and to release 1.4's grade RTL without the read-select tree.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD and KLayout with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). Only SIGNOFF PASS counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | ECO 1's and ECO 2's patches to the RTL, bench and model, and their planted bugs (the 1.25 GHz top's own patch is `rtl/pie_top_1250.patch`) |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors (`tests/cases/`, written by `model/gen_cases.py`) |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC per level and mode, the 1.25 GHz levels' included |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts per level, and the 1.25 GHz levels' settings |
| `scripts/` | floorplan check, scan trace, flat timing, edge check, SLVT share, IR sum, accumulate loop, CI, hand-off set, buffer census and its targets, hold gap, worst paths |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | plan, interface, integration notes, review, release history, run records |

## Documents

The release history is in [doc/releases.rst](doc/releases.rst), the plan in [doc/plan.rst](doc/plan.rst), the ports
and protocols in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and
the run records in [runs/](runs/runs.rst).
