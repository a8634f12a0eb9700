Routing margin at the grade top's shuffle centre: fixes, trials and seeds
=========================================================================

The measurement (``runs/23-strip-measure.rst``) put the cause on the read side: the three 8:1 read selects meet all
512 read words at the stack's middle, and their own wiring fills the vertical layers there on top of about 900 nets
that cross the middle in any case. The plan's section Routing margin at the shuffle's centre lists the fixes. Each
trial below is the grade top built from the committed scripts in a copy of the repository with the one setting
changed, judged at the route stage's first global route and its incremental route (after the repairs on the
global routes), with ``scripts/strip_demand.py`` on the first. Percentages are the router's tightest area, as a
share of what detailed routing can fill; "edges" are gcell edges over the adjusted capacity, on which the flow
stops.

Trials
------

All trials run on the netlist with the read-select tree (``rtl/pie_top_1250.patch``) but the last, with the
placement seed 1.

=====  ========================================  ====  ========  =================  ====================
Trial  Change beside the tree                    Bins  Estimate  First / incr       Edges (first / incr)
=====  ========================================  ====  ========  =================  ====================
tA45   none                                      0.45  0.85      99% / 100%         0 / 0
tA60   none                                      0.60  0.85      103% / 104%        - / 6
tB45   bank row 1 upside down                    0.45  0.85      100% / 100%        0 / 0
tB60   bank row 1 upside down                    0.60  0.85      100% / 101%        0 / 0
tAR45  each half's first level held in its half  0.45  0.85      - / 103%           - / 39
tBR45  as tAR45, row 1 upside down               0.45  0.85      placement stopped  -
tAS45  first levels held in 12 um boxes          0.45  0.85      - / 102%           - / 13
tP45   stack opened by 40.5 um                   0.45  0.85      placement stopped  -
tP60   stack opened by 40.5 um                   0.60  0.85      100% / 99%         0 / 0
tR75   none                                      0.45  0.75      - / 97%            - / 2
tPR60  stack opened by 40.5 um                   0.60  0.75      - / 99%            - / 1
tPR45  stack opened by 40.5 um (kept)            0.45  0.75      96% / 95%          0 / 0
tNT45  as tPR45, without the tree                0.45  0.75      98% / 98%          0 / 0
=====  ========================================  ====  ========  =================  ====================

A dash is a first route that the trial's folder no longer holds (the flow stopped at the incremental route, and
the folder was cleared for the next trial); the edges of those first routes were not kept either.

What the trials showed:

- The tree alone moved the centre from 103% to 99 to 100%. Left free, the placer put the 2:1 selects and both
  first levels north of the middle (bc and col 2:1 selects at a median y of 178 to 183 um, the south first level at
  175 um), so the south read words still crossed it: 777 nets across y = 153.5 um against 842.
- Row 1 upside down moved its read registers out of the tight area, but its write side (selects, request registers,
  their hold buffers) came to the middle instead, and the tightest area stayed at 100% (tB45, tB60). Dropped.
- Placement regions for the first levels act in the placer as fences for every other cell: with one region for each
  half, other cells were pushed off the strip (39 edges over, and in tBR45 a data register 25.5 um from any row);
  with 12 um boxes the boxes themselves became the tightest area (13 edges over). Dropped.
- Opening the stack at its middle gives the crossing traffic the centre column's whole width there: of the 898
  nets across y = 153.5 um over the bank columns and the strip, 232 now cross beside the banks' old places instead
  of in the strip. With the release's placement settings it came to 100% and 99% (tP60). With bins of 0.45 and the
  release's estimate the placement stopped on a reset register that global placement left 40.3 um from any row
  (tP45), the spare cells' check that release 1.4's grade top also met on two draws.
- The placer's routability-driven mode stops once its own estimate meets its target, so with the release's 0.85
  the router's figure ends near 100%. Holding the estimate to 0.75 took the opened stack to 96% and 95% with bins of
  0.45; with bins of 0.60 one edge stayed over, and without the opening two edges stayed over.
- Without the tree the same settings gave 98% and 98% (tNT45): the tree is worth 2 to 3 points here.

Kept: the tree, the stack opened by 40.5 um (``bank_middle_gap``), the estimate at 0.75 and bins of 0.45
(``flow/pie_top_1250/setup.tcl``). The main tree rebuilt it (``make grade``) with the same final DEF as tPR45,
at eight threads against five.

Before and after
----------------

``make strip-1250`` on release 1.4's layout and on the kept one (first global route; the strip is x = 90.59 to
114.07 um in both).

=============================================  ==================  ==================
Figure                                         Release 1.4         Kept (seed 1)
=============================================  ==================  ==================
tightest area, first / incremental route       103% / 103%         96% / 95%
edges over, first / incremental / ECO route    0 / 0 / 0           0 / 0 / 0
vertical layers, fullest 10 um band of strip   89% (156-166 um)    79% (126-136 um)
nets across y = 153.5 um, strip / columns      842 / 902           666 / 898
nets across y = 165 um, strip / columns        818 / 891           653 / 844
nets through the tightest area                 153                 126
10 x 8 um around the tightest area             233 cells, 1,299    147 cells, 662
                                               pins, 116 wide      pins, 21 wide
                                               AND-OR cells        AND-OR cells
final setup / hold (flow, SS / FF)             +46.5 / +11.0 ps    +56.4 / +8.0 ps
=============================================  ==================  ==================

The strip's vertical layers by 10 um band, from the stack's south end, kept layout::

    46-56: 46%, 56-66: 51%, 66-76: 57%, 76-86: 60%, 86-96: 64%, 96-106: 66%, 106-116: 69%, 116-126: 76%,
    126-136: 79%, 136-146: 77%, 146-156: 77%, 156-166: 76%, 166-176: 76%, 176-186: 78%, 186-196: 78%,
    196-206: 73%, 206-216: 69%, 216-226: 61%, 226-236: 55%, 236-246: 50%, 246-256: 45%, 256-261: 42%

The 4.32 um gap between each tile column and its bank column kept its width (R19), and its vertical layers fell a
little, over the stack's height: west M3 86.6% to 84.1%, M5 84.0% to 80.6%, M7 89.2% to 86.3%; east M3 88.1% to
86.7%, M5 85.5% to 84.8%, M7 91.3% to 89.9%. Some gcells there are full on one layer in both, where the tiles' pins
climb, with no edge over.

The peak at the middle is gone: the strip is at 76 to 79% from y = 116 to 196 um, where release 1.4 climbed to 89%.
The tightest gcells now sit at the strip's west edge beside the inner bank rows (the necks at y = 160 to 178 um), at
95 to 96%. ``runs/strip-1.4.png`` and ``runs/strip-1.5.png`` show the centre column's vertical layers by gcell
(blue at 50% or less, green, yellow, red at 100%, white over), before and after.

Seeds
-----

``make seeds-1250`` builds the grade top again from the kept floorplan at placement seeds 2 and 3 through the ECO
stage, each in a folder of its own, and measures it as above.

====  =========================  =========================  ==================================  ================
Seed  First route                Incremental route          ECO stage (hold margin 7 ps)         Routed setup /
                                                                                                 hold (flow)
====  =========================  =========================  ==================================  ================
1     96%, 0 edges               95%, 0 edges               4 nets routed again: 0 edges, 0%     +56.4 / +6.2 ps
2     99%, 0 edges               99%, 0 edges               12 nets routed again: 0 edges, 4%    +40.2 / +4.7 ps
3     96%, 0 edges               96%, 0 edges               6 nets routed again: 0 edges, 3%     +40.2 / +4.6 ps
====  =========================  =========================  ==================================  ================

The routed setup and hold are the flow's before the ECO stage. With the ECO stage at 6 ps (before the margin was
derived again on the opened layout, ``runs/24-hold-agreement.rst``) seed 1 had nothing to repair, and seeds 2 and 3
routed 6 and 4 nets again, also with no edge over.

The ECO stage's incremental route prints the router's tightest area for the nets it routes against the tracks that
the routed wires leave, so its figure is small. The whole-layout figures after the ECO (the strip's bands from the
database that the ECO stage saves) equal the route stage's within a point. Seed 2 keeps 1% of margin, at the north
neck (98.0 to 100.3 um, 188.1 to 190.4 um).

Release 1.3's top
-----------------

``make strip-tree`` builds release 1.3's top (its own RTL with the same patch, its 888.89 ps constraints, release
1.3's tile) with the stack opened by 40.5 um, the estimate at 0.75 and bins of 0.45, to its global route only, and
measures release 1.3's own top beside it. It is not released.

==========================================  ====================  ====================
Figure                                      Release 1.3's top     With the fixes
==========================================  ====================  ====================
tightest area, first / incremental route    103% / 103%           98% / 98%
vertical layers, fullest 10 um band         89% (156-166 um)      80% (136-146 um)
nets across y = 153.5 um, strip / columns   782 / 844             698 / 899
setup at the first global route (SS)        +59.2 ps              +9.6 ps
setup after the grt stage's repair (SS)     +59.2 ps              +59.1 ps
==========================================  ====================  ====================

The same fixes give release 1.3's top 5 points; a base-layer change of the 1.125 GHz line can take them.

Function and checks
-------------------

The tree changes no function. ``make equiv-top-1250`` proves the grade top's synthesized netlist equal to the
grade's RTL (6 s) and ``make equiv-top-1250-tree`` to release 1.4's grade RTL without the patch (3 s); on a copy of
the patched RTL with the south half's broadcast select on the wrong bank bit the proof ended without an answer
(exit 2, 463 s, 512 differing points named at the tiles' ``bc_data``), which fails the target. Sign-off's bench,
gate-level simulation and equivalence passed on the grade's RTL and netlists (``pie_top_1250``, 29 passed), and the
project's checks on its RTL gave known control outputs and a fetch latency of 4 edges.

The floorplan check now holds the bank stack. On tA45's layout (no opening) against the grade's settings it failed::

    FAIL banks on the west side stand 2.16, 2.16, 2.16 um apart, not 2.16, 42.66, 2.16
    FAIL banks on the east side stand 2.16, 2.16, 2.16 um apart, not 2.16, 42.66, 2.16

``scripts/strip_demand.py`` stops on a log without the router's tightest area (seen on an ECO stage that routed
nothing, before the Makefile learnt to say so), and ``scripts/strip_picture.py`` on a folder without the gcell or
macro files.

Not measured: crosstalk; the first routes of trials whose folders were cleared; attribution of the 2 to 3 points
between the tree and the placement settings beyond tNT45.
