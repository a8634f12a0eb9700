Top sign-off: unlisted crossings
================================

The first full sign-off of ``pie_top`` found 14 crossing groups with no ``[[crossing]]`` entry:

.. code-block:: text

   fail unlisted/func: 217368 crossings with no [[crossing]] entry: u_packet.u_est_fifo.memory[7][9] (fab_clk)
   to u_packet.u_status_fifo.write_gray_q[3] (clk), u_packet.u_est_fifo.read_gray_q[3] (clk) to
   u_packet.u_est_fifo.u_read_pointer_sync.first_stage[3] (fab_clk), ...

All of them are the two FIFOs' own crossings: the Gray pointers and the reset hold requests and echoes, which each
enter a two-stage synchronizer, and the FIFO words, which the reading side takes only at addresses that its
synchronized copy of the write pointer has passed. The words then run through the parser into many core registers,
which is why the count of crossings is large. We listed the pointers and requests as synchronizers and the two
memories as qualified words. The crossings check then passed (5 of 5) without a change to the design. Gray coding
and the stability of the words are left to the bench, whose FIFO unit test resets either side alone in
mid-traffic across four clock pairs.
