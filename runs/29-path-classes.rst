Slack by path class on the opened stack, and the edge on res_data
=================================================================

Opening the bank stack moves every bank 20.25 um from the middle, so a read word from a middle row travels up to
about 40 um more to its half's first select, the south half's drain words travel further to the port in the north,
and the result writes reach moved banks (R26). ``make path-classes`` and ``make path-classes-1250`` read each class
on the first routed layout of each grade: ``scripts/path_classes.tcl`` times the top's final netlist and parasitics
with its constraints, one corner a session, setup at SS and hold at FF, with the tiles as their timing views. The
same script was run on the layouts before the change for the first columns. Release 1.5's 1.125 GHz top is its
ECO 2 top, timed on the layout tool's own parasitics as its flow wrote them; the others on OpenROAD's extraction.

Bank row r holds bank r of the west column and bank r + 4 of the east, from the north. "Reads into tiles" run from a
row's read data registers to the tiles' ``bc_data`` and ``col_data`` pins, "result writes" from the tiles'
``res_data`` pins to a row's write data registers, "bank writes" from those registers to the macros' ``wd_in``.

=======================  ===============  ===============  ===============  ===================  =============
Class (setup SS /        1.125 GHz,       1.125 GHz,       1.25 GHz,        1.25 GHz,            1.25 GHz at
hold FF, in ps)          release 1.5      release 2.0      release 1.4      release 1.5 and 2.0  578 ps, setup
=======================  ===============  ===============  ===============  ===================  =============
reads into tiles, row 0  +168.8 / +109.5  +157.7 / +118.5  +170.6 / +108.7  +144.5 / +107.6      +144.5
reads into tiles, row 1  +196.3 / +99.7   +213.3 / +109.5  +210.8 / +89.8   +183.5 / +94.1       +183.5
reads into tiles, row 2  +192.9 / +104.8  +173.3 / +101.5  +151.6 / +107.4  +130.6 / +95.4       +130.6
reads into tiles, row 3  +202.4 / +87.5   +167.3 / +100.7  +139.8 / +104.3  +125.8 / +89.2       +125.8
result writes, row 0     +185.3 / +62.6   +205.8 / +75.3   +110.2 / +83.9   +106.0 / +84.0       +106.0
result writes, row 1     +210.8 / +51.8   +221.3 / +66.1   +135.5 / +84.2   +119.1 / +84.1       +119.1
result writes, row 2     +152.9 / +70.8   +173.2 / +74.3   +131.6 / +68.9   +105.4 / +89.3       +105.4
result writes, row 3     +158.4 / +77.9   +164.4 / +82.3   +131.2 / +65.9   +98.0 / +86.3        +98.0
bank writes, rows 0-3    +511.2 / +28.2   +512.7 / +16.5   +395.4 / +10.7   +421.5 / +26.4       +421.5
drain, north half        +150.7 / +99.7   +177.8 / +78.2   +148.2 / +65.4   +168.1 / +82.3       +168.1
drain, south half        +164.1 / +104.9  +168.6 / +71.1   +113.9 / +96.6   +155.7 / +89.3       +155.7
coefficient inputs       +79.2 / +18.4    +61.5 / +11.3    +45.0 / +11.8    +58.1 / +9.5         +0.1
coefficient outputs      +126.3 / +28.3   +116.8 / +34.2   +77.8 / +40.3    +100.2 / +37.1       +42.2
stream inputs            +652.6 / +10.9   +706.7 / +7.8    +734.4 / +11.2   +708.2 / +12.2       +708.2
stream outputs           +793.8 / +54.0   +759.4 / +71.2   +751.1 / +56.3   +755.6 / +51.5       +755.6
whole top                +45.3 / +9.2     +61.5 / +7.8     +45.0 / +10.7    +58.1 / +5.9         +0.1
=======================  ===============  ===============  ===============  ===================  =============

The coefficient port's budget is 578 ps at 1.125 GHz and 520 ps at 1.25 GHz; the last column moves the grade's to
578 ps in a copy of its constraints (setup only; hold does not change, since the minimum stays at 0 ps).

What the table shows:

- The reads into the tiles lost 11 to 35 ps at the outer and southern rows of the 1.125 GHz top and gained 17 ps at
  row 1, and stay at +157.7 ps or more, far above the +30 ps margin. The plan's estimate (about 36 ps for 40 um more)
  holds as a bound; the tree's first levels now sit by their halves, so the longer wire is partly paid back.
- The result writes into the moved banks gained at every row (the tiles don't move, the write selects follow their
  banks), and the drain from the south half lost nothing at 1.125 GHz (+164.1 to +168.6 ps).
- The banks' write inputs keep +16.5 to +27.8 ps of hold in the flow's timing; sign-off reads them within 0.6 ps
  (``runs/30-hold-agreement-2.0.rst``).
- The coefficient port is the tightest class at both grades: at 1.125 GHz its inputs fall from +79.2 to +61.5 ps
  with the port's registers in a region 20.25 um shorter, still 31.5 ps over the margin. At 1.25 GHz it meets 520 ps
  by +58.1 ps and 578 ps by +0.1 ps (``coef_rd_valid`` into ``read_ready_q``), as in release 1.5.

Sign-off of the 1.125 GHz top reads the same worst path at SS (+59.4 ps, ``coef_rd_valid`` into ``read_ready_q``) and
+7.8 ps of hold at FF (``est_data[33]`` into the estimate FIFO).

The edge on res_data
--------------------

The edge check's worst net into or over the tiles was 179.5 ps on release 1.4's 1.25 GHz top and 191.0 ps on release
1.5's, and is 194.9 ps on release 2.0's 1.125 GHz top (release 1.5's 1.125 GHz top: 169.2 ps), all on ``res_data``
nets at SS in the functional mode, under the 200 ps limit. The trace was run on the three layouts with the edge
check's inputs, the DEF's routed wires and sign-off's parasitics.

==================================  ========================  ========================  ========================
Worst res_data net                  1.25 GHz, release 1.4     1.25 GHz, release 1.5     1.125 GHz, release 2.0
==================================  ========================  ========================  ========================
driver                              ``u_tile1/res_data[51]``  ``u_tile1/res_data[32]``  ``u_tile7/res_data[31]``
routed length                       111.1 um (M7 66.2)        109.6 um (M7 72.7)        103.6 um (M7 68.9)
load, of it coupling                23.6 fF, 17.8 fF          24.5 fF, 18.4 fF          24.5 fF, 19.0 fF
wire Elmore delay                   24.5 ps                   30.2 ps                   32.9 ps
edge at the tile pin / at the sink  163.4 / 179.5 ps          170.0 / 191.0 ps          170.6 / 194.9 ps
first buffer                        none before the select    INVx1 pair at the         INVx1 pair at the
                                                              select end                select end
==================================  ========================  ========================  ========================

The cause is the same at both tops. The outer tiles drive their ``res_data`` straight down the 4.3 um gap between
the bank column and the tiles, about 100 to 110 um mostly on M7, where three quarters of the load is coupling to the
neighbouring wires, and the edge follows the net's capacitance (about 7.3 ps a fF over all 512 nets, within 4.7 ps).
With the opened stack and the lower routing estimate, the inverter pairs that the repairs add to these nets land at
the write-select end rather than near the tile's pin: near the pin 48 to 37 (1.25 GHz) and 84 to 36 (1.125 GHz),
at the select end 66 to 98 and 65 to 100. More outer-tile runs are then driven whole by the tile (over 90 um: 21 to
25 and 15 to 29), and the worst carries a little more coupled wire and a stub on M3 at the pin. The runs themselves
did not get longer. The worst 1.125 GHz net is the mirror image of the grade's: tile 7 into a write select just
under bank 6's top edge at the bottom of the opening.

What the trace did not settle: whether the opened stack or the routing estimate moved the inverters (no placement
was run to separate them). The repairs never act on these edges, because the tile's limit is held at its output pin
(about 170 ps) and the write selects' own inputs allow 320 ps; only the edge check after routing reads the far end.
Buffering the outer tiles' ``res_data`` at the pin, or a tighter transition limit for the repairs on nets over the
tiles, would restore the margin. Neither was tried, and the margin stays 9.0 ps at 1.25 GHz and 5.1 ps at
1.125 GHz.
