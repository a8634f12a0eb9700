The 1.25 GHz grade's tile
=========================

The grade's tile is the release's RTL synthesized with ``constraints/pie_tile_1250_func.sdc`` (800 ps) and laid out
by the release's stage scripts with the grade's settings (``make gds-tile-1250``, eight threads). Its sign-off is
``signoff run signoff/pie_tile_1250.toml`` (five threads), the record run with ``--record``.

First layout
------------

Synthesis at 800 ps gave 15,479 cells, 14 more than release 1.3's synthesis at 888.89 ps, with 10.3% SLVT against
6.6% at the release's routed tile. The first layout sized its core from that synthesis, as the release's floorplan
does, and came out one site wider than release 1.3's tile (67.446 x 67.5 um against 67.392 x 67.5 um). Its sign-off
gave setup +40.7 ps at SS and hold +7.2 ps at FF, and every check but the record (no row yet) passed. That outline
would not drop into release 1.3's top, so the grade now keeps the release's core of 242 rows of 1,208 sites
(``core_rows_sites`` in ``flow/pie_tile_1250/setup.tcl``), and the run was repeated. This first layout ran before
the review of the grade's plan had ended (the design review, G1 to G8).

Result
------

The repeated run is the grade's tile. Its worst paths at sign-off are the multiplier's first stage and the product
stage of element 1, the shortest hold paths are the column and broadcast inputs behind their port buffers::

    setup +38.9 ps  g_element[1].u_element.operand_b[18]$_DFF_P_ -> g_element[1].u_element.imag_real_low[18]$_DFF_P_
      clock 179.7 -> 150.8 ps, data 696.1 ps, slowest stage AO332x1_ASAP7_75t_L 66.6 ps
    setup +39.2 ps  g_element[0].u_element.imag_imag_high[11]$_DFF_P_ -> g_element[0].u_element.product_real[32]$_DFF_P_
    hold +8.8 ps  col_data[39] -> col_data_q[39]$_DFF_P_
    hold +9.0 ps  bc_data[30] -> bc_data_q[30]$_DFF_P_

(``scripts/worst_paths.py`` on the sign-off's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``.)

=============================  ===================  ====================  ====================
Figure                         Release 1.3 tile     Grade, first layout   Grade tile
=============================  ===================  ====================  ====================
period                         888.89 ps            800 ps                800 ps
outline                        67.392 x 67.5 um     67.446 x 67.5 um      67.392 x 67.5 um
setup WNS at SS (sign-off)     +42.9 ps             +40.7 ps              +38.9 ps
hold WNS at FF (sign-off)      +8.6 ps              +7.2 ps               +8.8 ps
flow's final setup / hold      +34.5 / +9.2 ps      +36.4 / +7.0 ps       +31.9 / +8.8 ps
SLVT share (spares left out)   6.6%                 7.9%                  6.9%
placed cells                   17,455               17,500                17,484
utilization (sign-off)         66.5%                66.4%                 66.4%
IR drop                        0.315%               0.401%                0.308%
power at TT                    7.2055 mW            7.9979 mW             7.9056 mW
sign-off                       SIGNOFF PASS         all but the record    SIGNOFF PASS (27)
=============================  ===================  ====================  ====================

The plan expected release 1.3's tile netlist to be 46 ps short at 800 ps on the multiplier's first stage. The grade
netlist, synthesized for 800 ps, closes that stage with +38.9 ps, above the project's +30 ps, with an SLVT share
barely above the release's, so synthesis at the grade's period did the work of levers 1 and 2 (the plan, section
Speed grade 1.25 GHz). No further lever was applied at the tile: no targeted SLVT, no useful skew, no logic change
and no third multiplier stage, and hold keeps +8.8 ps at FF. The tile's views for the top were written after this
layout.

Power at TT, against release 1.3's with the dynamic part scaled by 1.25 / 1.125 (the plan, section Speed grade
1.25 GHz):

==========================  =================  ===================  ============
Part                        Release 1.3        Release 1.3 scaled   Grade tile
==========================  =================  ===================  ============
dynamic                     7.1677 mW          7.9641 mW            7.8670 mW
leakage                     0.0378 mW          0.0378 mW            0.0386 mW
total                       7.2055 mW          8.0019 mW            7.9056 mW
==========================  =================  ===================  ============

The grade's tile uses 1.2% less dynamic power than the scaled release and 2% more leakage.

Not run: the release 1.3 tile netlist at 800 ps, which the plan's 46 ps rests on.
