Census of release 1.1
=====================

Before changing the flow we counted what each level's layout added to its synthesized netlist and what each level's
power is made of, on release 1.1's final databases (commit 545a651, rebuilt from a clean checkout). The counts come
from ``scripts/buffer_census.tcl``, now extended to the tile and to the cause of each buffer, and the power from
sign-off's power run on the bench's workload (``signoff run ... --only power``, its ``power/instances.tsv``). Every
later step of the recovery is judged against these tables. The census reads::

    FLOW_HOME=/opt/orfs/flow CENSUS_LEVEL=pie_tile|pie_top|pie_top_eco1 CENSUS_POWER=.../instances.tsv \
      openroad -exit -no_splash -no_init scripts/buffer_census.tcl

A buffer's cause comes from the stage that added it and the name that the stage gave it: ``hold*`` from hold repair,
``load_slew*`` and ``max_length*`` from the design repair (counted as the router's repair at the global-route stage),
``rebuffer*`` from setup repair and, at placement, from the timing-driven placement's own buffering (inferred from
the stage log, setup where the net has a setup path and slew where it has none), ``input*``/``output*`` from the port
buffers and ``clk*`` from the tree. The report lists for each rule whether it is read off the stage or inferred.

The top
-------

The ECO top has 21,438 placed cells, of which 9,939 are buffers and inverters that the flow added (2,609 more come
from synthesis). Release 1.0's top has 9,926 of them; the ECO added 13 inverters.

======================  ========  =======  =====  ===========  =====  ====  ===  =====
Group                   slew/cap  setup    hold   router, grt  clock  port  ECO  total
======================  ========  =======  =====  ===========  =====  ====  ===  =====
broadcast to tiles      200       876      0      990          0      0     0    2,066
column route            167       514      0      585          0      0     0    1,266
results                 134       407      0      739          0      0     0    1,280
bank inputs             0         506      230    949          0      0     0    1,685
drain and coef port     0         319      290    380          0      276   0    1,265
control to tiles        43        172      0      191          0      0     0    406
scan chains             46        167      453    188          0      50    0    904
scan_en                 110       5        0      132          0      0     0    247
resets                  1         24       0      17           0      0     0    42
clock tree              0         0        0      0            247    0     0    247
other                   0         177      10     295          0      36    13   531
total                   701       3,167    983    4,466        247    362   13   9,939
======================  ========  =======  =====  ===========  =====  ====  ===  =====

By stage, placement added 4,193 (3,130 of them by the timing-driven placement's buffering, inferred), the tree stage
945 (661 hold buffers and 247 clock cells) and the global-route stage 4,788, of which 4,466 are the router's repair
on nets into and over the tiles (4,327 ``load_slew`` and 139 ``max_length``) and 322 hold buffers. The router's
repair logged::

    [INFO RSZ-9972] Found 4224 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 4466 buffers in 3935 nets.

Of the 983 hold buffers, 453 sit on scan paths (226 at the tree stage, 227 at global route); 343 of the 3,108 scan
connections between registers carry one.

The tile
--------

The tile has 17,922 placed cells, of which 2,511 are buffers and inverters that the flow added; at the top that is
20,088 over eight tiles.

======================  ========  =======  =====  ===========  =====  ====  =====  ======
Group                   slew/cap  setup    hold   router, grt  clock  port  total  x8
======================  ========  =======  =====  ===========  =====  ====  =====  ======
broadcast inputs        0         0        160    0            0      64    224    1,792
column inputs           0         114      161    0            0      64    339    2,712
control inputs          0         272      53     2            0      26    353    2,824
element datapath        1         286      0      0            0      0     287    2,296
results                 0         0        0      0            0      64    64     512
scan chains             0         0        815    0            0      8     823    6,584
scan_en                 56        0        0      0            0      0     56     448
resets                  0         0        3      0            0      1     4      32
clock tree              0         0        0      0            361    0     361    2,888
total                   57        672      1,192  2            361    227   2,511  20,088
======================  ========  =======  =====  ===========  =====  ====  =====  ======

The largest item is hold: 1,192 hold buffers a tile (970 at the tree stage, 222 at global route), 9,536 at the top.
815 of them sit on scan paths (593 and 222), and 804 of the 3,272 scan connections between registers carry one, 784
of them between flops of different clock gates. The chains were stitched in bands by place, without regard to the
gates, so a chain crossed between the tile's 67 clock domains at almost every step.

Power at TT
-----------

Sign-off's power runs on the bench's workload give 7.0861 mW for the tile and, for the ECO top alone, 56.228 mW,
which adds 24 mW for the eight banks (3 mW each, as the limits state) to the per-instance file's 32.228 mW. With each
tile at its own sign-off power the top's figure is 112.916 mW. By group, from the per-instance files:

======================  ============  =============  ============================================
Group                   Tile, mW      ECO top, mW    Note
======================  ============  =============  ============================================
clock network           1.3544        1.7598         clock buffers and gates, with the clock nets
registers               2.7574        2.8182
combinational logic     2.3308        0.3468         synthesis's own buffers included
buffers (flow)          0.5744        1.7424
hold buffers            0.0691        0.0364
macros: banks                         25.5241        plus 24 mW stated for the banks
macros: tiles                         0              each tile counts at its sign-off, 7.0861 mW
total                   7.0861        32.2277
======================  ============  =============  ============================================

The top's own cells take 6.7 mW of the 112.9 mW. The tiles take 56.7 mW and the banks 49.5 mW, so the recovery can
move the top's figure mostly through the tiles. In a tile the hold buffers take 1% of the power, since most of them
switch only when their scan paths do, and the clock network 19%.

What this sets for the recovery
-------------------------------

- At the top, the router's repair on nets into and over the tiles is 45% of the flow's buffers, and the layout
  tool's own rule drives it, not a stated limit.
- At both levels, most hold buffers sit on scan paths between clock gates, and at the top the bank inputs and the
  coefficient port take most of the rest.
- In the tile, hold is the largest item. Its clock tree (361 buffers, 19% of the power) serves 3,276 flops behind 66
  gates with a clock slew at 42.3 ps against the flow's 45 ps target, which leaves little to take out.
