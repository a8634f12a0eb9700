Spare cells at both levels
==========================

Both levels now carry groups of spare cells (plan, Spare cells), placed by ``flow/spares.tcl`` right after global
placement and counted by every later stage's check. Each trial below was a full flow run of the level into the
working build folder at eight threads, judged on the placement log and the final corner report.

Placing the groups
------------------

The first script laid a grid over the whole core and moved each point to the nearest row within half a pitch. On
the tile that gave 16 groups at 16.5 um. On the top, at 33 um, it gave 25 groups (400 cells, 2.6% of the top's
placed cells), because the grid points inside the tiles were moved onto the channel and column edges; and the
reach check failed, since no point fell near the reset registers in the channels::

    spares: 25 groups of 16 cells at a pitch of 33.0 um, 400 cells
    spares: farthest register 37.6 um from a group (tile_rst_n\[5\]$_DFF_P_)
    FLOW ERROR: register tile_rst_n\[5\]$_DFF_P_ is 37.6 um from the nearest spare group, over 25 um

That run is the check's failing case. The second script added a group beside the farthest register until none was
beyond 25 um, and kept only grid points within a quarter pitch of a row: 28 groups at 35 um, still 2.9%. The grid
now spans the area that the registers cover instead of the core, which at the top is the central column and the
channels' ends:

=============  =====================  =======  ======  ==================  ===================
Level          Grid                   Groups   Cells   Share of placed     Farthest register
=============  =====================  =======  ======  ==================  ===================
``pie_tile``   4 x 4, 16.5 um         16       256     1.5%                11.4 um
``pie_top``    35 um, 11 + 3 beside   14       224     1.4%                24.3 um
=============  =====================  =======  ======  ==================  ===================

The three groups beside registers went to a bank's read register on each side and to the reset register of tile 2.
Two of the grid's groups lie in the channels between tiles 2 and 4 and tiles 3 and 5. ``runs/spares-tile.png`` and
``runs/spares-top.png`` (``make spare-pictures``) show them; the top's picture marks in red the three spares that
ECO 2 used.

The groups legalize with their neighbours: after detailed placement a group's cells lie within about 2 um of its
point. The repairs left every spare in place at every stage (``spares: 256 of 256 in place``, and 224 of 224 at the
top, in each stage log).

Closure with the spares in
--------------------------

The tile closed at the flow's final report with setup +34.5 ps at SS and hold +9.2 ps at FF, against +27.0 and
+7.2 ps in release 1.2's run; its hold margin had risen to 9 ps in the meantime (``17-findings``). The top, whose
placement and global route changed for the overflow (``17-findings``), closed at +86.3 ps and +9.1 ps.
