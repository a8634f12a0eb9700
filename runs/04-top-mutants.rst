Top mutants: three survivors answered by the bench
==================================================

The first mutant run on ``pie_top`` caught 25 of 30 in the draw over all modules (26 needed) and 14 of 20 in
control logic. The survivors and what followed:

=========  ===================================================================  ====================================
Mutant     Change                                                               Outcome
=========  ===================================================================  ====================================
0          the preamble counter keeps counting outside the hunt state           caught: an eight-beat preamble right
                                                                                after a rejected all-ones
                                                                                configuration beat must be discarded
8          the status FIFO's write side ignores its reset hold                  caught: commits held by
                                                                                ``coef_req_ready`` and released two
                                                                                and four cycles into a fabric reset
                                                                                must each post their status
13         the fabric-domain reset synchronizer never asserts                   caught: ``sts_valid`` must fall
                                                                                during a fabric reset with
                                                                                ``sts_ready`` held low
19, 25     column-load decode of the first buffer of an element                 survives, see below
99         warm-start read not blocked by an uncommitted result in the other    survives, see below
           set
100        result write stage loads the waiting row early                       survives, see below
=========  ===================================================================  ====================================

After the new checks the all draw catches 28 of 30 and the control draw 16 of 20.

The remaining survivors change nothing that the ports show. A column load always lands in an element's second
buffer, because the buffer selector is 0 after reset and flips once per product, and every tone has an even number
of products; only a scan load could set it otherwise. The other-set term of the warm-start block never decides,
because results drain in start order and a read is issued only when no result is pending. The early load of the
result write stage takes values that do not change while the row waits. These were worked through from the RTL
and, for 19, 25 and 100, from runs with the mutant on. Mutant 108 (the est FIFO's read hold dropped from its valid)
was not run separately.
