Athi-PIE interface specification
================================

Athi-PIE inverts the normalized 16x16 complex channel matrix G of each tone with Newton-Schulz iterations and writes
the result to the precoder's coefficient store. This document gives everything that can be seen at the ports of
``pie_top`` and ``pie_tile``: the packet and status formats, the coefficient-store protocol, the resets, and the
outcome wherever two requests meet on one address or resource. The arithmetic and the reference model are defined in
the plan (section Arithmetic), and the testbench is written from these two documents.

Entries and matrices
--------------------

An entry is complex, with a 16-bit Q2.13 real part and a 16-bit Q2.13 imaginary part (1.0 is 0x2000). It is packed in
32 bits as ``{re[15:0], im[15:0]}``, so the real part is in bits 31:16. A matrix is sent and stored row by row.

==================  =========  =================================================================
Container           Width      Contents
==================  =========  =================================================================
stream beat         64 bits    row r, columns 2p (bits 31:0) and 2p + 1 (bits 63:32)
coefficient beat    128 bits   row r, columns 4q + e in bits 32e + 31 to 32e, e = 0 to 3
bank word           64 bits    as a stream beat
==================  =========  =================================================================

A matrix takes 128 stream beats (beat 8r + p) or 64 coefficient beats (beat 4r + q).

Ports of pie_top
----------------

==================  ====  =====  =========  ================================================================
Port                Dir   Width  Clock      Function
==================  ====  =====  =========  ================================================================
``clk``             in    1                 core clock, 1.125 GHz, or 1.25 GHz in the 1.25 GHz grade
``rst_n``           in    1      async      core reset, active low
``fab_clk``         in    1                 fabric clock, 500 MHz, asynchronous to ``clk``
``fab_rst_n``       in    1      async      fabric reset, active low
``est_valid``       in    1      fab_clk    estimate and configuration stream
``est_ready``       out   1      fab_clk
``est_data``        in    64     fab_clk
``sts_valid``       out   1      fab_clk    status stream
``sts_ready``       in    1      fab_clk
``sts_data``        out   32     fab_clk
``coef_req_valid``  out   1      clk        coefficient request
``coef_req_ready``  in    1      clk
``coef_req_op``     out   2      clk        0 read, 1 write, 2 commit, 3 abort
``coef_req_tone``   out   12     clk        tone index
``coef_rd_valid``   in    1      clk        coefficient read data, from the store
``coef_rd_ready``   out   1      clk
``coef_rd_data``    in    128    clk
``coef_wr_valid``   out   1      clk        coefficient write data, to the store
``coef_wr_ready``   in    1      clk
``coef_wr_data``    out   128    clk
``scan_en``         in    1      both       scan shift enable, 0 in functional operation
``scan_in``         in    37     both       scan chain inputs
``scan_out``        out   37     both       scan chain outputs
==================  ====  =====  =========  ================================================================

Every channel uses the valid/ready handshake. A transfer takes place on a rising clock edge at which both valid and
ready are high. The sender keeps valid and the data stable until the transfer, with one exception for the store's
read data after an abort (see Coefficient port). Ready may rise and fall at any time.

Estimate and configuration stream
---------------------------------

The estimation block sends packets on ``est_data``. Every packet starts with a preamble of at least nine beats of all
ones (0xFFFF_FFFF_FFFF_FFFF), then a header beat, then its payload.

=========  ===========  ====================================================================
Bits       Field        Value
=========  ===========  ====================================================================
63:48      marker       0xA5C3
47:40      type         0x01 matrix, 0x02 configuration
39:12      reserved     0
11:0       tone         tone index (matrix packets; ignored in configuration packets)
=========  ===========  ====================================================================

A matrix packet carries 128 payload beats, G in row-major order. G has a unit diagonal, so a run of nine all-ones
beats can't occur inside it, because any nine consecutive beats of a matrix hold a diagonal entry of 1.0.

A configuration packet carries one payload beat.

=========  ===============  ============================================================
Bits       Field            Value
=========  ===============  ============================================================
3:0        iterations       1 to 15 Newton-Schulz iterations
4          warm_start       1: X0 is the tone's latest result, 0: X0 = 2I - G
5          store_xh         1: the store holds X^H, 0: it holds X
15:6       reserved         0
27:16      first_tone       first tone of the range
31:28      reserved         0
43:32      last_tone        last tone of the range (inclusive)
63:44      reserved         0
=========  ===============  ============================================================

A configuration is rejected when the iteration count is 0, ``first_tone`` is above ``last_tone`` or a reserved bit
is set. Since the reserved bits must be zero, a configuration beat can't be all ones.

Framing
~~~~~~~

The parser hunts for a preamble after every reset, after every packet and after every rejected header. While it
hunts, it counts consecutive all-ones beats. The first other beat after a run of at least nine is taken as a header.
Any other beat that is not all ones is discarded and counted. When the parser takes a header and has discarded beats
since it started hunting, it first reports them in one status word, before the header's own status word, and
this holds for a header that it then rejects too. A header with a wrong marker, an unknown type or
a nonzero reserved field is reported and the parser hunts again, so its payload is discarded beat by beat and
reported with the next header, valid or not.

A matrix packet is accepted when a valid configuration is in force and its tone lies within the range. Otherwise its
128 payload beats are skipped and one status word says why. A configuration takes effect for matrix packets whose
header comes after it. A rejected configuration leaves the one in force unchanged. Tones already accepted keep the
configuration they were accepted with.

After either reset there is no valid configuration, and matrix packets are dropped with a status word until a
configuration packet is accepted. This keeps a core reset from silently changing the store format or the iteration
count of a stream that goes on.

Status words
~~~~~~~~~~~~

Every status word has its code in bits 31:28. The fields in bits 27:0 depend on the code, and every bit that no field
names is zero.

=====  ==================  ===================================================  ======================================
Code   Name                Event                                                Bits 27:0
=====  ==================  ===================================================  ======================================
0x1    commit              the tone's result was committed                      commit word fields, below
0x2    out of range        a matrix packet outside the tone range was dropped   tone in bits 11:0
0x3    unconfigured        a matrix packet was dropped, no valid configuration  tone in bits 11:0
0x4    header              a header was rejected                                0
0x5    discarded           beats were discarded while hunting                   count in bits 11:0, saturating at 4095
0x6    configuration bad   a configuration packet was rejected                  0
0x7    configuration good  a configuration packet was accepted                  configuration-good fields, below
=====  ==================  ===================================================  ======================================

A commit word carries the tone's configuration, which is the one in force when the tone's matrix header was
accepted. A configuration that arrives while the tone is loaded, computing or waiting to be drained doesn't change
it.

=====  ==============  =============================================================
Bits   Field           Value in a commit word
=====  ==============  =============================================================
27:18  reserved        0
17     store_xh        ``store_xh`` of the tone's configuration
16     warm_start      ``warm_start`` of the tone's configuration
15:12  iterations      ``iterations`` of the tone's configuration, 1 to 15
11:0   tone            tone index
=====  ==============  =============================================================

A configuration-good word carries the fields of the configuration that it accepts, at their bit positions in the
configuration beat.

=====  ==============  =============================================================
Bits   Field           Value in a configuration-good word
=====  ==============  =============================================================
27:6   reserved        0
5      store_xh        ``store_xh`` of the accepted configuration
4      warm_start      ``warm_start`` of the accepted configuration
3:0    iterations      ``iterations`` of the accepted configuration, 1 to 15
=====  ==============  =============================================================

For example, a configuration with 15 iterations, ``warm_start`` at 0 and ``store_xh`` at 1 is acknowledged with
0x7000_002F, and tone 0xABC computed under it commits with 0x1002_FABC.

Status words leave in the order in which they are posted on ``clk``: a stream-side word when the parser takes the
beat that decides it, a commit word as given under Resets, and a stream-side word first when both come in one cycle.

The status path holds nine words, eight in the FIFO and one in the register at ``sts_data``. When all nine are taken,
the unit that wants to post waits, so a stalled ``sts_ready`` first stops the parser (and so ``est_ready``) and the
coefficient port after its next commit. A commit word that the FIFO can't take waits in the port, which makes no
further transfer until the word is posted. This also holds while a fabric reset holds the FIFO, so at most one tone
is committed during the reset and the others after its release. No status word is lost to a full FIFO. A reset
clears the FIFO, and what that loses is given under Resets.

Processing a tone
-----------------

Each accepted matrix packet is one tone, and tones are processed and committed in stream order. The engine holds up
to four tones, a loaded one and an undrained result in each bank set. A tone's G goes to the bank set that the tone
before last used. With warm start off, the loader also writes X0 = 2I - G. With warm start on, X0 is the tone's latest
result in stream order. While an earlier accepted tone with the same index is still in the engine (loaded, computing
or waiting to be drained), X0 is the latest such tone's result, taken inside the engine exactly as the store would
return it after that tone's commit. Otherwise X0 is read from the coefficient store. Warm-start reads are issued in
stream order, each once its tone's matrix is loaded. The warm start therefore doesn't depend on gaps in the stream or
on when the store takes the commits.

The tone then runs ``iterations`` Newton-Schulz steps:

.. code-block:: text

   X = X0
   repeat iterations times:
       T = 2I - round(G X)
       X = round(X T)

The result is written back with a write transfer and committed. With ``store_xh`` set, the committed matrix is the
conjugate transpose of X, and a warm-start read is taken as the conjugate transpose of X0. Conjugation saturates, so
an imaginary part of -4 becomes 4 - 2^-13. A result taken inside the engine follows the same rule for the store
formats of both tones, so with ``store_xh`` set on both an imaginary part of -4 returns as -4 + 2^-13.

A tone starts when its G and X0 are in its bank set, X0 has been loaded into the tiles, the array is free and the
previous result of its bank set has been committed. At two iterations and with neither stream stalled, a tone takes at
most 1,200 core cycles from one commit to the next with P = 2 elements a tile (1,060 planned, 1,024 of them
products). With P = 1 it takes 2,048 cycles of products plus the same fill.

Coefficient port
----------------

The port talks to the precoder's coefficient store. It makes one transfer at a time.

==============  =========================================================================================
Transfer        Sequence
==============  =========================================================================================
read            request ``read`` with the tone, then 64 beats on ``coef_rd`` from the store, in order
write           request ``write`` with the tone, then 64 beats on ``coef_wr``, then request ``commit`` with the
                write's tone
abort           request ``abort`` (tone 0), issued first after every core reset and only then
==============  =========================================================================================

The port issues no request while a read has beats outstanding or a write is open, and sends write beats only after
the ``write`` request. It never commits a write of fewer than 64 beats. The commit request, and the first request
after a read, come after the edge that transfers the last beat. A read is open from the edge after the store accepts
its request until its 64th beat. When a drain and a warm-start read are both due, the drain goes first.

The store swaps a tone's matrix whole when it accepts ``commit``, at a symbol boundary, so the precoder never sees a
partial matrix. A read returns the tone's most recently committed matrix. ``abort`` drops an open write and any read
beats not yet delivered. Once the store accepts ``abort`` it withdraws any read beat that it presents, and the port
keeps ``coef_rd_ready`` low whenever it has no read open.

Resets
------

Both resets are asynchronous active-low inputs. Each is synchronized into both clock domains, and every flip-flop is
reset synchronously from those synchronizers.

==============  ================================  ============================================================
Reset           Minimum length                    Effect
==============  ================================  ============================================================
``rst_n``       32 ``clk`` cycles                 clears the core: tones in the engine, the drain, any open
                                                  coefficient transfer (aborted afterwards), the parser, the
                                                  configuration and both FIFOs
``fab_rst_n``   16 ``fab_clk`` cycles             clears both FIFOs, the parser, the configuration and a matrix
                                                  that is only partly loaded; tones already loaded, computing
                                                  or draining go on and commit
==============  ================================  ============================================================

The resets act through three-stage synchronizers, and the synchronized copy clears the registers at the next edge.
A port may therefore still take a transfer at any of the first four rising edges of its clock after a reset input
falls. That transfer happens before the reset and is then dropped like any other in flight. From the fifth edge
until release, ``est_ready`` and ``sts_valid`` are low, and during a core reset every coefficient output valid and
``coef_rd_ready`` are low as well. No port accepts a transfer while the logic behind it is in reset. After release
``est_ready`` and ``sts_valid`` rise only when both sides are out of reset. The coefficient port follows ``rst_n``
alone. A reset input may be asserted again at any time after its release.

A packet cut by a reset is dropped. Its remaining beats arrive after the reset, are discarded while the parser hunts
and are reported as discarded. A matrix is loaded once its last beat has left the stream FIFO and the parser. One
with a beat still in either after the third ``clk`` edge after ``fab_rst_n`` falls is dropped. A write transfer cut
by a core reset is never committed, so the store keeps the tone's previous matrix, and the port's first request
afterwards is ``abort``.

A status word waiting at ``sts_data`` is cleared with the FIFO and never appears after the reset. A commit word
enters the status FIFO two ``clk`` cycles after the store takes the commit, or later while the FIFO is full or a
stream-side word goes first. From the fourth ``clk`` edge after ``fab_rst_n`` falls until after its release the
FIFO takes no word. A commit word that has entered it is lost with it, though the matrix stays committed, and one
still waiting in the port follows the reset.

Where requests meet
-------------------

================================================  ================================================================
Case                                              Outcome
================================================  ================================================================
warm tone t while an earlier tone t is in the     no read; X0 is the latest result of t in stream order, taken
engine                                            inside the engine as the store would return it after the commit
drain of a result and its last row's writes       the drain starts after the last result word is written
loading a bank set and draining its previous      the load uses the set's other banks; the tone waits for the
result                                            commit before it starts
a configuration packet while tones are loaded     it applies from the next matrix header; accepted tones keep
or running                                        theirs and report it in their commit words
drain and warm-start read both due                the drain goes first
``coef_wr_ready`` or ``coef_req_ready`` held low  the drain waits; the other set's tone may still run, then the
                                                  array idles; nothing is overwritten
``coef_rd_valid`` held low                        the tone waiting for its warm start doesn't start
``est_valid`` held low or gaps in the stream      the array idles; the next tone starts from freshly loaded columns
``sts_ready`` held low                            the status FIFO fills, then the parser and the port wait
``rst_n`` alone                                   as in Resets; the fabric side is held in reset with it
``fab_rst_n`` alone                               as in Resets; the core keeps its loaded tones
both resets together                              the union of both effects, each input held for its own minimum
a bank read and a bank write in one cycle         never happens: one access per bank and cycle by schedule
================================================  ================================================================

Ports of pie_tile
-----------------

The tile holds two multiply-accumulate elements and their column buffers. Element e of tile t owns column t + 8e.
Every port is registered at the pin. ``rst_n`` is synchronous and comes from the top's reset pipeline.

==================  ====  =====  ==================================================================
Port                Dir   Width  Function
==================  ====  =====  ==================================================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low
``tile_index``      in    3      tile number, tied at the top
``bc_data``         in    64     broadcast bank word
``ctl_valid``       in    1      an entry of the left operand is present
``ctl_k``           in    4      its index k
``ctl_row``         in    4      the output row i
``ctl_half``        in    1      the entry is in bits 63:32 of ``bc_data``
``ctl_conj``        in    1      conjugate the entry
``ctl_swap``        in    1      first entry of a product: swap the column buffers
``ctl_capture``     in    1      capture this product's results into the other buffer
``ctl_transform``   in    1      pass captured results through 2I - M
``ctl_pass``        in    1      which owned column, when a tile has one element
``col_valid``       in    1      a column-load word is present
``col_data``        in    64     the word
``col_row``         in    4      its bank row
``col_pair``        in    3      its bank pair
``col_transposed``  in    1      the word is from an X^H matrix: transpose and conjugate
``res_data``        out   64     {element 1, element 0} results of the last row
``scan_en``         in    1      scan shift enable
``scan_in``         in    4      chain inputs
``scan_out``        out   4      chain outputs
==================  ====  =====  ==================================================================

An entry with k = 15 that is in the tile's input register at edge T gives ``res_data`` from edge T + 6, held for 16
cycles.

Scan
----

``scan_in[4t + c]`` and ``scan_out[4t + c]`` are chain c of tile t. Bits 32 to 35 are the top's core-clock chains and
bit 36 its fabric-clock chain. No chain is longer than 1,000 flip-flops. In functional operation ``scan_en`` is 0.
