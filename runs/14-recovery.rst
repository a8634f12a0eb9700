Recovery of area and power
==========================

These runs took out the buffers that the census of release 1.1 (``13-census``) found serving no stated requirement.
The RTL and the bench stayed as they were, and the synthesized netlists of both levels came out byte for byte as
release 1.1's. Each trial was a full flow run of both levels (about four minutes at seven or eight threads) into a
build folder of its own, judged on the flow's final reports and the census; the candidates were then timed by
sign-off (``--only`` runs). Counts are flow-added buffers and inverters, which leave out synthesis's own.

The router's repair on nets into and over the tiles
---------------------------------------------------

The closure record said that the layout tool documents no setting for its rule on nets into or over hardened blocks.
That was wrong: the tool's help for ``set_signoff_parts`` documents ``-noise_cures``, whose 0 also ends the cures of
resets, block inputs and wires over hardened blocks, and its help for ``set_opt_config`` documents
``-keep_port_buffers``, whose 0 lets repairs take out buffers that do not pay. Both are now set by the layout tool's
hooks for every stage of both levels (``tools/README.rst``). On the tile they changed nothing (the same layout, cell
for cell); at the top the router's repair after global routing went from 4,466 buffers to 2::

    [INFO RSZ-0038] Inserted 4466 buffers in 3935 nets.      (release 1.1)
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.            (first trial)

An edge rule that no constraint states is no requirement, but the guard stood for something real, the coupling
between the top's M7 wires and the tiles' M6 wires. The plan now derives the edge that a net into or over a tile
must keep (Edges over the tiles): 200 ps at every corner, from the coupling in the extraction rules, the tile's M6
use, the weakest driver that the repairs may use and the tiles' input limit of 310.9 ps.

Where to state it took three trials:

=================================================  ===========  ==========  =====================================
Trial (top, flow's final reports)                  flow-added   hold        what limited it
=================================================  ===========  ==========  =====================================
release 1.1                                        9,926        983
100 ps on every top net (an earlier derivation)    8,974        1,211       +2,850 at placement for the limit
no stated edge at all                              3,786        854         3 nets over 200 ps (edge check)
200 ps on every top net                            not counted  1,938       hold repair under the limit
200 ps on the tiles' pins, through their views     4,213        768
=================================================  ===========  ==========  =====================================

A limit on every net of the top also binds the hold repair's delay chains, whose buffers then each add less delay:
at 200 ps the tree stage found 478 endpoints under the margin instead of 200 and added 1,438 hold buffers. The
limit now stands in the tile's constraints, as ``set_max_transition 200`` on every input, and the views stage writes
it into each signal pin of the tile's three timing views, since the model writer leaves a port's limit out. The
top's repairs and sign-off's electrical check read it there. On an output pin it holds the results nets at the
tile's own driver: without it, two results nets reached 203.1 and 200.1 ps at the far end and ``scan_en`` 264 ps at
a bank register. The project's edge check reads the edge of every net with a pin on a tile or a wire over one.

No buffers of the router's repair remain, so the planned distribution of the broadcast and column nets (about ten
buffers a bit) was not built: the broadcast group now carries 683 buffers against 2,066, about 6 a bit where it had
18, and the column group 672 against 1,266, nearly all from the timing-driven placement and setup repair.

Scan chains by clock-gate domain
--------------------------------

The chains were stitched in bands by place, so neighbours in a chain mostly sat behind different clock gates, where
the derate on the branches they don't share leaves about 12 ps of skew. Both levels now build each chain from whole
clock-gate domains where the sizes allow (the tile's 67 domains into four chains of 800 to 832 flops, the top's 17
core domains into chains of 548 to 755), and run through each domain by nearest neighbour. The chain count, the
1,000-flop limit and every chain's pins stay. A first order, a serpentine over strips inside each domain, doubled
the tile's scan wire (11,913 to 24,076 um of routed nets with a scan input) and raised its power to 7.1065 mW
against 7.0861; nearest-neighbour order brought the estimate to 15,434 um against 12,347 um before, by placement
half-perimeter.

The ECO's scan record traced chains through buffers only. With the port buffers now free to go, repair put an
inverter pair behind ``scan_in[32]``, and the trace stopped at it (``scan chain 32 breaks after 0 flops``); it now
follows inverters too, as the scan shift check already did.

Hold at the top
---------------

After the domain chains, the hold buffers at the top sat on the coefficient port (476) and the bank inputs (200).

- The registers that capture the coefficient port's inputs (133 of them, 128 on ``coef_rd_data``) hold against the
  registers' mean arrival, while the tree clocked them about 20 ps after it. Each leaf's group of them now gets a
  buffer of its own tapped from the net above the leaf's parent buffer. Three levels up saved most of their hold
  buffers but put them 74 ps before the mean at SS, and sign-off's port skew check failed (133 of 283 port
  registers over 44 ps); two levels up keeps them inside the window.
- Each bank's clock tap moved one level further up the tree (three levels above the nearest register's leaf).
- Hold repair now pads only the ends that miss the margin (``-hold_missed_only``). By default the layout tool also
  pads ends that meet it narrowly, which is where most of its buffers went: on the ECO it added 194 hold buffers for
  two endpoints under the margin.

The hold margin
---------------

The repairs on routed wires (the global-route and ECO stages) judge hold on the flow's extraction, sign-off on its
own. ``scripts/hold_gap.tcl`` gave every endpoint's hold at FF on each, on release 1.1's final layouts:

======================================  ==============  ==============
Sign-off minus flow, hold at FF         tile            ECO top
======================================  ==============  ==============
worst hold, flow / sign-off             +5.96 / +5.92   +5.15 / +4.32
gap over all endpoints                  -3.24 to +0.71  -4.10 to +1.73
gap at endpoints under 10 ps (flow)     -1.09           -0.83
gap at endpoints under 15 ps (flow)     -3.24           -1.30
======================================  ==============  ==============

The ends near the margin lose at most 1.1 ps at sign-off, so the repairs on routed wires now keep 7 ps, and the tree
stage keeps 5 ps. On the recovered layouts the gap at endpoints under 10 ps was -1.09 ps on the tile (worst +6.65
flow, +6.48 sign-off) but -2.91 ps on the ECO top, at ``tile_rst_n[0]``'s scan input (worst +7.92 flow, +6.43
sign-off). Sign-off holds +5 ps at both levels only because no routed endpoint of the top sits exactly at the 7 ps
margin: an endpoint repaired to 7.0 ps with that gap would read +4.1 ps. The margin is therefore still short of
what the measured gaps call for, which the README lists as open.

The ECO on the recovered top
----------------------------

ECO 1 was applied by its stage and patches to the recovered top. Three of this job's findings needed changes to the
stage, each seen on a trial:

- The stage read the constraints before the change, so its repair judged port paths against the old reference
  register of the port budgets; it now reads them again after routing the change.
- A new flop whose anchor ended its chain took the chain's end, and the netlist change then dropped the scan
  output's buffers as dead (50 cells removed against a bound of 48). A chain now keeps its last flop.
- The gated flops lie further apart on the recovered top: the netlist change's ICGx2 gave a 52.6 ps edge against the
  tree's 45 ps, so each new gate is an ICGx4 (31.0 ps).

Result
------

The census of the final layouts of commit a6a07c3 (flow-added buffers and inverters; release 1.1 from
``13-census``), with power at TT from that commit's sign-off runs on the same layouts:

======================  ===========  ===========  ======================  ===========  ===========
ECO top, group          1.1          1.2          Tile, group             1.1          1.2
======================  ===========  ===========  ======================  ===========  ===========
broadcast to tiles      2,066        683          broadcast inputs        224          213
column route            1,266        672          column inputs           339          295
results                 1,280        299          control inputs          353          360
bank inputs             1,685        331          element datapath        287          281
drain and coef port     1,265        805          results                 64           64
control to tiles        406          197          scan chains             823          60
scan chains             904          286          scan_en                 56           65
scan_en                 247          62           resets                  4            3
resets                  42           17           clock tree              361          374
clock tree              247          250
other                   531          288
total                   9,939        3,890        total                   2,511        1,715
of which hold           983          307          of which hold           1,192        369
hold on scan paths      453          54           hold on scan paths      815          52
router's repair, grt    4,466        1
======================  ===========  ===========  ======================  ===========  ===========

======================  ===========  ===========  ======================  ===========  ===========
ECO top power, group    1.1, mW      1.2, mW      Tile power, group       1.1, mW      1.2, mW
======================  ===========  ===========  ======================  ===========  ===========
clock network           1.7598       1.7312       clock network           1.3544       1.3616
registers               2.8182       2.8629       registers               2.7574       2.6907
combinational logic     0.3468       0.5387       combinational logic     2.3308       2.3489
flow buffers            1.7424       0.9891       flow buffers            0.5744       0.6023
hold buffers            0.0364       0.0081       hold buffers            0.0691       0.0568
banks (file)            25.5241      25.6122
file total              32.2277      31.7424      total                   7.0861       7.0603
with banks' 24 mW       112.916      112.224
and tiles at sign-off
======================  ===========  ===========  ======================  ===========  ===========

The top's buffers fell by 6,049 and its hold buffers by 676; the tile's hold buffers by 823, 763 of them on scan
paths. The power fell by 0.69 mW at the top, 0.49 mW of it in the top's own cells and 0.21 mW in the eight tiles.
The top's combinational logic gained 0.19 mW, since its nets now carry the edges that the buffers used to sharpen,
and the tile's leakage rose from 0.034 to 0.044 mW, with SLVT at 10.0% of its cells against 4.4%.

Not tried
---------

- The tile's clock tree and cell sizes were left as they are: the census found hold the largest item, and the
  tile's setup at SS (+33.5 ps at sign-off) leaves little for sizing down.
