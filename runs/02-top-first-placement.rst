Top first placement: the status output crossing
================================================

The first placement of ``pie_top`` (tile abstract from its placement, banks placed, scan stitched, ideal clocks, slow
corner) missed setup by 140.6 ps, with 4,209 ps of total negative slack. The core clock group alone was at -29.7 ps.

The worst paths ran from the status FIFO's memory registers on ``clk`` through the read multiplexer to the
``sts_data`` outputs, which are timed on ``fab_clk`` with a 900 ps output delay.

``sts_data`` came straight from the status FIFO's memory, which is written on ``clk``. Behind a 900 ps output delay
the crossing bound left the path no time inside the block. We added a ``fab_clk`` output register after the FIFO's
read side (``sts_valid`` and ``sts_data`` now leave from flops), which costs one fabric cycle of status latency and
nothing else. The next placement met the crossing, and the remaining core paths closed once the clock tree and the
repair steps ran: the routed top has +75.2 ps of setup slack at the slow corner.

=========================  ===========  ===========
Figure                     before       after
=========================  ===========  ===========
worst setup (slow)         -140.6 ps    -5.0 ps at placement, +75.2 ps routed
total negative slack       -4,209 ps    -5.0 ps at placement, 0 routed
=========================  ===========  ===========
