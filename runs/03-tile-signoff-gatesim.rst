Tile sign-off: assertions before the reset
==========================================

The first full sign-off of ``pie_tile`` passed 25 checks and failed gatesim (0 of 24 runs) and record. Every
gate-level run failed from the random start seed 3 and from all ones, on the same line:

.. code-block:: text

   fail synth/test=workload: fails from seed3, ones: %Error: pie_sequencer.sv:441: Assertion failed in
   pie_tb.dut.u_sequencer: 'assert' failed.

The sequencer's assertions were disabled only while the synchronized core reset was low. From a random start the
synchronizer's flops can hold 1 for the first cycles, so the sequencer looked out of reset while its registers still
held their power-up state, and the transfer assertion fired. Nothing at the ports was wrong. The assertions are now
armed once ``rst_n`` has been low at a clock edge, in a block that only simulation reads. The next full run passed
gatesim (24 of 24) at both levels.

The record check fails until the figures are written to ``runs/signoff.csv`` by a run with ``--record``.
