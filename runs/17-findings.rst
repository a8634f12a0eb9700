Findings of the review of release 1.2: hold margin and global-route overflow
============================================================================

Hold margin of the routed repairs
---------------------------------

The repairs on routed wires (global route and the ECO stages) kept 7 ps, on the reading that sign-off's extraction
lands within 2 ps of the flow's. ``scripts/hold_gap.tcl`` compares the two endpoint by endpoint at the fast corner,
the flow's parasitics against sign-off's. Over the final layouts of releases 1.1 and 1.2:

==============  ==============  ============================  ============================
Layout          Endpoints       Worst gap, flow slack < 10    Worst gap, flow slack < 15
==============  ==============  ============================  ============================
tile, 1.1       3,568           -1.09 ps                      -3.24 ps
ECO top, 1.1    4,055           -0.83 ps                      -1.30 ps
tile, 1.2       3,561           -1.09 ps                      -1.29 ps
ECO top, 1.2    3,497           -2.91 ps                      -2.91 ps
==============  ==============  ============================  ============================

A negative gap is sign-off reading less slack than the flow. The worst gap over every endpoint was -4.22 ps, at an
endpoint with more than 15 ps. The margin is now 5 ps plus the worst gap within 15 ps of slack, rounded up:
9 ps at both levels and in the ECO stages (``routed_hold_margin``). An endpoint that the repair leaves at 9 ps then
keeps 5.76 ps at sign-off with the worst gap seen, and one above 15 ps keeps more than 10 ps with the worst gap of
all.

The same comparison on the layouts of release 1.3 (commit 6249d70, sign-off parasitics of its ``--only``-free
development runs, the project's constraints at FF):

==============  ==============  ============================  ============================  ==========================
Layout          Endpoints       Worst gap, flow slack < 10    Worst gap, flow slack < 15    Worst hold, flow / sign-off
==============  ==============  ============================  ============================  ==========================
tile            3,567           -0.71 ps                      -1.12 ps                      +9.21 / +8.57 ps
top             3,555           -1.01 ps                      -2.06 ps                      +9.12 / +8.40 ps
ECO 1 top       3,578           -1.34 ps                      -2.77 ps                      +9.15 / +7.81 ps
==============  ==============  ============================  ============================  ==========================

No gap within 15 ps exceeds the 3.24 ps that the margin allows for; the worst over every endpoint was -3.40 ps
(ECO 1 top). Every level keeps at least 2.8 ps above sign-off's 5 ps.

Global-route overflow at the top
--------------------------------

The last global route of the top, the incremental one after the repairs, used to end without a word in the log.
Its congestion report file was only written while overflow remained, so a report from an earlier run could stand
in the build folder. The incremental route now prints its congestion table (``-verbose``), and the stage clears the
router's markers before the route and fails on any marker after it (``end_incremental_route`` in
``flow/common.tcl``). Loaded on a grt database of the top that still had the tree's double-spacing rule on the
tiles' clock nets, the check failed as it should::

    Total          3970491        511461           12.88%             1 /  0 /  3
    FLOW ERROR: the incremental global route leaves overflow, see .../inc.rpt

Two causes showed up once the spares were in.

- The east tiles' clock pins sit at the block's edge, in gcells with two free M4 tracks. The nets into them came
  from delay buffers that the tree step inserts on nets with the tree's double-spacing rule, which the gcell cannot
  take: ``capacity:2 usage:3`` at x = 134.5 um, y = 114.0, 192.7 and 270.8 um. The full route gave the rule up on
  these three nets (GRT-0273), but a route that starts again from the database counts it again. The tree step now
  takes the rule off the eight nets into the tiles' clock pins.
- The shuffle corridor between the two bank columns (x 97 to 110 um, y 154 to 177 um) ended one track over on six
  vertical gcell edges (``capacity:27 usage:28``), the place where releases 1.1 and 1.2 had their one edge over.
  The placer's own estimate showed it: ``Routing estimate: top 1% at 1.427 of the target``. Global placement now
  runs routability-driven with a target of 0.85 of capacity, which swells the cells there; the estimate went to
  1.393 and the top 5% from 1.146 to 1.106 vertical. Placement without the target (``-routability_driven`` alone)
  left the database as it was.

Both top routes now end at zero. From the grt log of the top::

    Total          3970417        514066           12.95%             0 /  0 /  0     (first route)
    Total          3970417        514537           12.96%             0 /  0 /  0     (incremental, after repair)
    grt: the incremental global route leaves no gcell edge over capacity

Setup at the top's global route went from +54.5 to +59.2 ps at SS with the swollen cells. The ECO stages end their
incremental routes the same way. In ECO 1 the two clock nets that the moved clock gates hang on are routed again
through the center column, and with the double-spacing rule their route left gcell edges over capacity on those two
nets, so the stage takes the rule off them. The last incremental routes of ECO 1 and ECO 2 now report no edge over
capacity. Two readings stay above zero and are not the stage's last route: the ECO 1 netlist change routes its
new nets on its own first and reports ``5 gcell edges exceed the adjusted capacity by 5 tracks; all have free
tracks``, and routes that the layout tool rebuilds from the detailed wiring of a routed database read 26 tracks
over the adjusted capacity on load (GRT-1276), since detailed wiring may fill the tracks that the 25% adjustment
holds back.
