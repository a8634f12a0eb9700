Hold agreement and the ECO margin of both tops
==============================================

Release 1.5 timed the 1.25 GHz top's routed stages on OpenROAD's extraction, which sign-off uses, and derived its
routed-wire ECO margin again on that layout (7 ps, ``runs/24-hold-agreement.rst``). Release 2.0 does the same for
the 1.125 GHz top: ``flow/pie_top/extraction.tcl`` and ``openrcx.tcl`` are now the level's own files, so both tops
time the route, ECO and final stages on OpenROAD's parasitics, and the ECO stage keeps ``eco_hold_margin`` from the
level's setup for both. Hold repair after global routing keeps release 1.3's 9 ps.

``make check-hold-agreement`` and ``make check-hold-agreement-1250`` time each top's final database with the layout
tool (``flow/pie_top/holdlist.tcl``), list every endpoint within 30 ps of hold at FF, and compare it with the top's
sign-off run on the same layout (``scripts/hold_agreement.py``). A check fails where a bank data input differs from
sign-off by more than 1 ps, or where 5 ps plus the worst gap over endpoints within 15 ps, rounded up, is more than
the ECO stage keeps.

======================================  ================  =========================  ======================  ==============
Top                                     Endpoints within  Worst gap within 15 ps     Bank data inputs        Margin derived
                                        15 ps                                        (flow - sign-off)       / kept
======================================  ================  =========================  ======================  ==============
``pie_top``, 1.125 GHz, release 2.0     700 of 3,982      -0.04 ps (a port buffer's  245, -0.59 to +0.03 ps  6 / 7 ps
                                                          scan input)
``pie_top_1250``, release 1.5's layout  486 of 3,800      -1.10 ps (bank 3's         98, -0.05 to +0.03 ps   7 / 7 ps
                                                          ``data_q[46]``, scan in)
======================================  ================  =========================  ======================  ==============

Both checks pass. On the 1.125 GHz top the widest gap at a bank input is bank 6's (-0.57 to -0.59 ps over its
inputs): the layout tool's timing of the bank's clock buffer into the macro's clock pin, the residual that release
1.5 found at the grade's banks, under the 1 ps target. The 1.125 GHz top's own layout asks for 6 ps; the ECO stage
keeps 7 ps, the grade's derived figure, so that one setting serves both tops, and the extra picosecond was already
in the layout that sign-off passed (hold +7.8 ps at FF). Changing it to 6 ps would have routed the top again for no
gain at sign-off.

Sign-off's hold at FF: ``pie_top`` +7.8 ps (release 1.5's ECO 2 top: +7.8 ps), ``pie_top_1250`` +6.9 ps.

Seen failing: the grade's list against a kept margin of 6 ps ("the gap asks for 7 ps, over the 6 ps that the flow
keeps"), the 1.125 GHz top's list at a tolerance of 0.5 ps (``u_bank6.u_macro/wd_in[23]`` differs by -0.59 ps), and a
``--kept-margin`` without a value (the setting missing from the setup), which stops the script with exit 2.

Tiles
-----

Both tiles rebuild byte for byte (R27), so their margins stand: 9 ps on routed wires, with release 1.3's worst gap
of 1.12 ps within 15 ps, which the margin covers. Neither tile changed.
