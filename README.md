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

How each release is rebuilt: `make signoff` builds release 1.0's databases from a clean checkout, applies ECO 1,
and signs off `pie_tile`, `pie_top` (release 1.0's top) and `pie_top_eco1` (release 1.1's top), then runs the
project's checks on both tops; `make handoff` builds the release 1.1 set and `make handoff-1.0` the release 1.0 set.
Checking out commit `a5c1cbd` and running `make signoff` and `make handoff` there rebuilds release 1.0 as it was
released.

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

Open items:

- Six mutant survivors of the top's draws (19, 25, 91, 99, 100, 108) and seven of the tile's (1, 6, 18, 93, 95, 96,
  98) can't change the ports; the reasons are in `runs/04-top-mutants.rst` and `runs/09-clean-signoff.rst`. Both
  levels' mutant checks pass their bars.
- The P = 1 build is simulated at the top by the core integration bench, not by the sign-off bench, which runs at the
  built size P = 2.
- The IR drop is fed at the top's M9 pins as ideal sources; no bump map of the chip was available.
- About 4,500 repeaters that the router's repair adds after global routing on nets into and over the tiles stay, with
  a planned distribution of the broadcast nets and scan stitching by clock gate left untried
  (`runs/08-closure.rst`).
- ECO 1: hold at FF fell from +8.4 to +4.3 ps at the top, above zero but under the ECO stage's 5 ps margin, which
  it judges on the flow's parasitics (+5.1 ps). The repair branch did real work on the first clock-gate hookup
  (hold -83.8 ps, 153 buffers), not on the final one, which needs none. No mutant of the sign-off's draw lies in the
  new fields; seven planted bugs of them fail the bench instead. The ECO's configuration registers have no reset,
  which no output shows.

The release contains the RTL and testbench, the bit-exact model and vectors, constraints per level and mode, the
flow from synthesis to GDS with its ECO stage, the sign-off configurations and records, the project's checks, the
plan, interface and integration notes, and `make handoff`, which builds per level the GDS, LEF, Liberty at three
corners, netlist, SPEF, layout database, stand-alone SDC per mode, pin order and a manifest, with the SDC read back (read-back figures in `runs/10-release.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit benches (tile, stream side, core at P = 2 and P = 1), the sign-off command's
function checks (lock, design, bench, coverage, mutants) at both levels and on the ECO 1 top, the flow of both levels
through placement (the top on the routed tile), the floorplan and scan check, the equivalence of the placed tile
with its RTL, the early sign-off of both levels, and ECO 1's stage on the routed top with the scan shift through its
chains. It ends on one line `N passed, N failed` and takes about 18 minutes (a clean clone, sharing the machine with a release run).

`make signoff` rebuilds every level from a clean checkout to GDS, applies ECO 1 (about three minutes at eight threads)
and runs the sign-off command on the tile, the release 1.0 top and the ECO 1 top (about 100 minutes in
all with `THREADS=8`, in the release 1.1 run), then the project's own checks on both tops (`make signoff-scripts`). `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. `make handoff` then builds the release 1.1 hand-off set in `build/handoff/`, and
`make handoff-1.0` the release 1.0 set (see `doc/integration.rst`).

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD and KLayout with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). Only SIGNOFF PASS counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | ECO 1's patches to the RTL, bench and model, and its planted bugs |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors (`tests/cases/`, written by `model/gen_cases.py`) |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts per level |
| `scripts/` | floorplan check, scan trace, flat timing, SLVT share, IR sum, CI, hand-off set, buffer census, worst paths |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | plan, interface, review, run records |
