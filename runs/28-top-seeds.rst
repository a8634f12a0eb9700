The 1.125 GHz top with the opened stack, at three placement seeds
==================================================================

Release 1.5's 1.125 GHz top was release 1.3's layout, whose shuffle centre stood at 103% of what detailed routing
can fill in both global routes. Release 2.0 builds that top from the folded RTL (the read selects as a tree) with
the grade's floorplan change: the bank stack opened by 40.5 um at its middle, so the bank rows stand at
y = 46.15 to 88.15, 90.35 to 132.35, 174.95 to 216.95 and 219.15 to 261.15 um, with the outline, pins, tile places
and channels unchanged. The placer takes the grade's routing estimate (0.75) and bins (0.45), and the spare groups
are placed afresh by release 1.3's rule, five of their flops on ``fab_clk`` (``flow/pie_top/setup.tcl``). The only
evidence for this top was one trial at one seed (98%, without ECO 1's cells), so the top was built at seeds 1 to 3
through global route before anything else was decided (R23).

Runs
----

``make seeds-grt`` builds seed 1 (the kept seed) through the grt stage and seeds 2 and 3 from its floorplan in
folders of their own, and measures each with the strip measure (the route stage's first global route again, and
what the incremental route left). ``make seeds`` and ``make strip`` take all three through the route and ECO stages
and measure the ECO stage's database as well: what its incremental route left, and the whole layout routed globally
afresh from that database (R25). The first measurement of seed 3 stopped on the stage's hold check of estimates
(105 ends, -3.4 ps, which the grt stage repairs); the strip measurement now ends on the placement and grid checks
alone, since it saves nothing.

=====  ===============  ===============  ===========================  ===================  ===================
Seed   First route      Incremental      ECO stage's own route        Whole layout after   Routed, flow
                                         (nets routed again)          the ECO, afresh      setup / hold
=====  ===============  ===============  ===========================  ===================  ===================
1      96%, 0 edges     96%, 0 edges     1%, 0 edges (6 nets)         96%, 0 edges         +63.3 / +3.8 ps
2      95%, 0 edges     95%, 0 edges     4%, 0 edges (10 nets)        96%, 0 edges         +85.4 / +2.0 ps
3      97%, 0 edges     97%, 0 edges     3%, 0 edges (20 nets)        97%, 0 edges         +64.0 / +5.9 ps
=====  ===============  ===============  ===========================  ===================  ===================

Every seed stays under 100% in every route with no gcell edge over capacity, so the plan's next lever (the north
bank rows turned over) was not needed. The kept layout's margin is 3 points at the worst seed (3, 97%) and 4 points
at the kept seed. The routed hold is the flow's before the ECO stage, which pads it to its 7 ps margin.

Where the demand sits
---------------------

Seeds 1 and 3 put the router's tightest area in the east gap between the bank column and the tiles, at
x = 130.0 to 132.2 um beside bank row 2 (y = 104 to 113 um), and seed 2 at x = 133.4 to 135.7 um, y = 125 um, where
the east tiles' pins climb. The strip between the bank columns no longer holds it. After the ECO the fresh routes
put it at the strip's north neck (y = 178 to 194 um), at 96 to 97%.

=============================================  ==================  ==================
Figure (first route, seed 1)                   Release 1.5's top   Release 2.0
                                               (release 1.3's)
=============================================  ==================  ==================
tightest area, first / incremental route       103% / 103%         96% / 96%
vertical layers, fullest 10 um band of strip   89% (156-166 um)    80% (126-136 and
                                                                   176-186 um)
strip centre (y = 144 to 170 um), M3/M5/M7     85% / 86% / 91%     75% / 76% / 82%
nets across y = 153.5 um, strip / columns      782 / 844           682 / 882
nets across y = 165 um, strip / columns        828 / 912           658 / 873
nets through the tightest area                 167                 95
=============================================  ==================  ==================

The strip's vertical layers by 10 um band from the stack's south end, kept layout::

    46-56: 49%, 56-66: 52%, 66-76: 53%, 76-86: 60%, 86-96: 66%, 96-106: 68%, 106-116: 68%, 116-126: 75%,
    126-136: 80%, 136-146: 79%, 146-156: 78%, 156-166: 76%, 166-176: 77%, 176-186: 80%, 186-196: 78%,
    196-206: 74%, 206-216: 68%, 216-226: 61%, 226-236: 55%, 236-246: 51%, 246-256: 48%, 256-261: 46%

Seeds 2 and 3 have the same profile within a point (fullest bands 80%); across y = 153.5 um they carry 671 and 660
nets in the strip. The 4.32 um gaps between the bank columns and the tiles are at M3 87 to 88%, M5 84 to 86% and M7
89 to 91% over the stack's height, as in release 1.3's top, with some gcells full on one layer where the tiles' pins
climb and no edge over. ``runs/strip-top-1.5.png`` and ``runs/strip-top-2.0.png`` show the centre column's vertical
layers by gcell (blue at 50% or less, green, yellow, red at 100%, white over), before and after.

Sign-off of the kept layout
---------------------------

The kept seed's record run (``signoff run signoff/pie_top.toml --record``) passed every check of the layout: setup
+59.4 ps at SS, hold +7.8 ps at FF, DRC and LVS clean. Its ``levels`` check failed only because no sign-off run of
the tile had judged the tile's GDS in that build folder; the tile's own run followed.
