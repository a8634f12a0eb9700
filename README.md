# Athi-PIE

Athi-PIE is the precoder inversion engine of a 16-line G.fast vectoring chip. For every tone it inverts the
normalized 16x16 complex channel matrix by Newton-Schulz iterations, X <- X(2I - GX), starting from the tone's live
precoder or from 2I - G, and commits the result to the precoder's coefficient store as a whole matrix. It runs at
1.125 GHz in ASAP7 as eight instances of the hardened tile `pie_tile` (two complex multiply-accumulate elements
each) around the top `pie_top`, which holds eight 256x64 SRAM banks, the operand shuffle, the sequencer, the
coefficient port and the packet interface on a 500 MHz fabric clock.

<img src="doc/pie_top.png" width="300" alt="Routed pie_top: eight tiles around the central column of banks and logic">

The plan is in [doc/plan.rst](doc/plan.rst), the ports and protocols in [doc/interface.rst](doc/interface.rst) and
the review of the plan in [doc/design_review.rst](doc/design_review.rst). The runs that decided something are
recorded in [runs/](runs/runs.rst).

## Status

**Signed off: `pie_tile` and `pie_top` both give SIGNOFF PASS** in a full run of the sign-off command, and the
project's own checks pass. The RTL is frozen (see the plan, section RTL freeze). The figures below come from the
sign-off runs whose figures commit `56b653a` recorded in `runs/signoff.csv`, on the layout that the flow of that commit
builds, and from `make signoff-scripts` on the same databases.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 888.89 ps | tile +32.3 ps, top +69.1 ps, flat +32.3 ps | sign-off tile, top; flat timing |
| Hold at FF | 0 ps | tile +5.9 ps, top +8.2 ps, flat +2.7 ps | sign-off tile, top; flat timing |
| Fabric clock, scan shift | 2,000 ps, 10 ns | met in both modes at SS and FF | sign-off top (slack, 36 items) |
| Uncertainty, OCV, bank derate | 27/8 ps, 5%, 10% | as stated in the constraints | sign-off sdc |
| Coefficient port budget | 578 ps in and out | met, pins registered | sign-off top (slack, sdc) |
| Stream port budget | 900 ps in and out | met | sign-off top |
| Shuffle paths, no exceptions | positive slack | setup >= +140.4 ps, hold >= +60.0 ps | flat timing |
| Tone time at two iterations | 1,200 cycles | 1,024 cycles | bench `workload` |
| Fetch latency | 5 cycles | 4 cycles | plan, bench |
| SLVT share | 28% per level | tile 4.4%, top 13.1% | `make signoff-scripts` |
| Tile outline | near-square, 60% start | 67.39 x 67.50 um, 59.8% start, 67.2% routed | flow, check-floorplan |
| Top outline | about 3:2 | 204.66 x 306.99 um (1.50) | flow, check-floorplan |
| Channels between tiles | 12 um | 10.79 um | check-floorplan |
| Global-route overflow at the top | 0 | 0 | flow (grt) |
| Static IR drop (2% top + 1% tile) | 3% | 1.313% + 0.364% = 1.68% | sign-off ir; IR sum |
| DRC, LVS, routing | clean | clean at both levels | sign-off decks, routing |
| Scan | full, chains <= 1,000 | tile 4 x 819, top 37 chains | scan shift check |
| Placed cells | about 217,000 planned | 8 x 17,922 + 22,501 = 165,877 | sign-off placement |

The plan's cell estimate was high: the tile synthesizes to 15,465 cells at P = 2, not 25,000 (see
`runs/01-tile-first-synthesis.rst`). Bank timing and power rest on the SRAM's typical view, so those figures are
estimates.

Open items:

- The P = 1 build is simulated at the top by the core integration bench, not by the sign-off bench, which runs at the
  built size P = 2.
- Five mutant survivors of the top's draws can't change the ports; their reasons are in
  `runs/04-top-mutants.rst`.
- The thinnest hold margin is 2.7 ps at FF in the flat run, from `scan_in[33]` into a status FIFO flop in the
  functional mode; every shuffle path has at least 60 ps.
- The IR drop is fed at the top's M9 pins; no bump map of the chip was available to model the upper grid further.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit benches (tile, stream side, core at P = 2 and P = 1), the sign-off command's
function checks (lock, design, bench, coverage, mutants) at both levels, the flow of both levels through placement
(the top on the routed tile), the floorplan and scan check, the equivalence of the placed tile with its RTL, and the
early sign-off of both levels. It ends on one line `N passed, N failed` and takes about ten minutes.

`make signoff` rebuilds every level from a clean checkout to GDS (about four minutes) and runs the sign-off command
on the tile and then the top, and `make signoff-scripts` runs the project's own checks. `make handoff` collects the
GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD and KLayout with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). Only SIGNOFF PASS counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors (`tests/cases/`, written by `model/gen_cases.py`) |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts per level |
| `scripts/` | floorplan check, scan trace, flat timing, SLVT share, IR sum, CI |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | plan, interface, review, run records |
