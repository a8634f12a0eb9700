Athi-PIE plan
=============

Athi-PIE is the precoder inversion engine of a 16-line G.fast vectoring chip. For every tone it takes the normalized
16x16 complex channel matrix G from the estimation block, starts from the tone's live precoder or from 2I - G, runs a
configured number of Newton-Schulz iterations X <- X(2I - GX) and writes the new precoder back to the coefficient
store, which swaps it in whole at a symbol boundary. The engine runs on the core clock ``clk`` at 1.125 GHz
(888.89 ps) in ASAP7. It is built as eight instances of the hardened tile ``pie_tile`` around the top ``pie_top``,
which holds eight SRAM banks, the operand shuffle, the sequencer, the coefficient port and the packet interface.
The ports, packets and protocols are specified in the interface specification. This document is the plan: the
arithmetic, the data flow, the sizes and margins, the floorplan and the clocking.

Arithmetic
----------

An entry has 16-bit Q2.13 real and imaginary parts. A product C = AB sums the 16 complex products of each output entry
exactly, in 40 bits for each part (each real product is Q4.26 in 32 bits, so 16 pairs need 37 bits), then rounds to
Q2.13 to nearest with ties away from zero and saturates to [-4, 4 - 2^-13]:

.. code-block:: text

   round(x) = saturate((x + 4096 - (x < 0)) >> 13)      arithmetic shift

The transform 2I - M works on rounded entries: 2 - m on the diagonal and -m elsewhere, each part saturated, so -(-4)
gives 4 - 2^-13. Conjugation negates the imaginary part with the same saturation. One Newton-Schulz iteration is

.. code-block:: text

   T = 2I - round(G X)
   X = round(X T)

and the model in ``model/`` fixes this order of steps. The RTL matches it bit for bit.

Data flow
---------

The array is output-stationary with P = 2 elements in each of the eight tiles, 16 in all. Element e of tile t owns
column j = t + 8e of every product. It holds column j of the right operand B in a column buffer and accumulates
C[i][j] for one row i at a time. The shuffle broadcasts the left operand's entries A[i][k] to every element, one entry
a cycle, so a row takes 16 cycles and a product 256.

=======  ==============  ================================  ==============================================
Product  Broadcast       Column buffers                    Result
=======  ==============  ================================  ==============================================
1        G               X0, loaded from a bank            GX0 to the GX bank, captured as T0 = 2I - GX0
2        X0              T0                                X1 to the XN bank, captured
3        G               X1                                GX1 to the GX bank, captured as T1
4        X1              T1                                X2 to the X bank, the result of two iterations
=======  ==============  ================================  ==============================================

Each element keeps a pair of column buffers, the current one and the other one. Every product begins by swapping
them, and each element writes its own rounded results (through 2I - M after a GX product) into the other buffer as
they come out, so every right operand after the first is already in place. The next product may start on the cycle
after the previous one's last broadcast entry, because its row 0 needs entry k of the column only at step k, while the
previous product's last row reaches the buffer about seven cycles later. A capture therefore carries the buffer index
of the product that it belongs to.

Only the first product of a tone takes its columns from a bank. This column load is a sequencer step of its own: it
reads the 128 words of the tone's X0 and each tile takes its two columns. It runs during the previous tone's last
product, which captures nothing, or alone when the array is idle, and product 1 always waits for it. For a warm tone
that takes the result of the tone before, the result words themselves are the column load (see Sequencer and
ordering). At two iterations a tone therefore takes 4 x 256 = 1,024 cycles of broadcast plus a short fill, against
the specification's 1,200.

With a store in X^H form, a warm start arrives as X^H. It is written to the X bank unchanged and two steps read it
transposed: the column load takes column j of X0 from row j of the stored matrix, and product 2 broadcasts
X0[i][k] = conj(X^H[k][i]) by reading one word per cycle instead of one per two. The tile conjugates after its input
register in both cases. Results are always written plainly, and the drain writes the conjugate transpose to the store
by reading four words per beat. No step ever writes a transposed matrix into a bank, which a macro without a write
mask could not do in one pass.

Fetch pipeline
~~~~~~~~~~~~~~

====  ================================  =======================================
Edge  Register                          Place
====  ================================  =======================================
0     bank request (address, data)      top, beside the bank pins
1     macro read register               bank; data 227 ps after the edge
2     read data                         top, beside the bank pins
3     tile input (``bc_data``, ...)     tile, at its pins
4     element operand                   tile
====  ================================  =======================================

This is four cycles against the limit of five, and every added stage would lengthen every product, since each product
feeds the next within a tone. The element multiplies in two stages, accumulates in a single-cycle loop, rounds and
saturates in one stage and applies the transform in another, so an entry with k = 15 at the tile input gives its row's
results on ``res_data`` six cycles later.

The read data registers feed the shuffle's three read selects, which pick the broadcast and column words for the
tiles and the drain word for the coefficient port. Each select is a tree that follows the bank stack: a 4:1 select
over each half (banks 0, 1, 4 and 5 in the north, 2, 3, 6 and 7 in the south, told apart by bit 1 of the bank
number) and a 2:1 select of the two half words. The half words are kept nets, so synthesis keeps the tree and the
placer can put each first level beside its banks' read pins rather than at the centre of the stack. Both speed grades
build the selects this way.

Banks
~~~~~

Eight ``fakeram_256x64`` macros (single port, 16.72 x 42 um, pins on one edge on M4, no write mask, typical view only)
stand behind ``pie_bank``. Banks 0 to 3 form set A and banks 4 to 7 set B, and tone n uses set n mod 2. A bank word
holds two entries of one row and a matrix takes 128 words, so a bank holds one matrix in its lower half.

In its set a tone gives each bank one of four roles: G, X (X0, then X2, X4 and so on), GX and XN (X1, X3 and so on).
The roles rotate from tone to tone so that the bank that still holds the set's previous result becomes the GX bank.
The loader then writes G and X0 into two other banks while that result drains, and the tone only starts once the drain
has been committed. The broadcast bank is read every other cycle (every cycle for a transposed X0), the result bank is
written in 8 cycles of 16, and no bank is read and written within one product.

The banks have a typical timing view only, so the constraints derate them by 10% and every figure that rests on them
is an estimate. Their 50 ps hold time at every corner needs hold buffers on their inputs, placed beside the pins.

Sequencer and ordering
~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps the tones in stream order. A warm tone's X0 is the latest result of its index in stream order,
so it never depends on gaps in the stream. While an earlier tone of that index is still in the engine, we take its
result there instead of waiting for its commit and reading it back, which would put the drain, the commit and the
read (about 256 cycles) between two tones of a range of one tone. There are two ways in:

* Forward. When the tone before is running, its last product's result words are written to the X bank of the warm
  tone in the other set as well, and a cycle later they go to the tiles as that tone's column load. The tone then
  starts two cycles after the last result word, and a range of one tone takes 1,024 + 19 cycles a tone, the 19 being
  the fetch and result pipelines that the two tones no longer overlap.
* Copy. When the earlier result waits to be drained (the tone arrived late, or the result is the tone before last
  or the one before that), the column engine copies the result bank into the tone's X bank, giving way to the drain
  in any cycle in which it reads the same bank. The column load follows as for a store read, and no tone starts
  while a copy runs, because the tone behind the copied result may own that bank as its GX bank.

The taken matrix must equal what the store would return after the commit. An X^H store returns the conjugate
transpose of the committed X^H, so the X bank receives the result with every imaginary part of -4 raised to
-4 + 2^-13 (both conjugations saturate) when the earlier tone had ``store_xh`` set, and the warm tone reads its X0
transposed when exactly one of the two tones has ``store_xh`` set. A drain starts when the result path raises its
last-write flag, that is, when the last result word of the tone is in the bank. When a drain and a read are both due,
the drain goes first.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

==========================================  ==============
Item                                        Cycles
==========================================  ==============
four products of 256 broadcast entries      1,024
tone limit at two iterations                1,200
matrix packet at 500 MHz (138 beats)        311
warm-start read (64 beats, two words each)  128
drain, X form (two reads a beat)            128
drain, X^H form (four reads a beat)         256
fill, X0 from the tone before               19
==========================================  ==============

Loading, reading and draining all fit inside one tone, so the array never waits for them in steady state. A warm
tone whose X0 is the result of the tone before can't overlap that round trip at all, which is why it takes the
result inside the engine.

Port budgets
~~~~~~~~~~~~

The coefficient port's neighbour takes 578 ps of each 888.89 ps cycle, which leaves 310.9 ps inside the block, less
27 ps of uncertainty and the flip-flop's setup. Every port register therefore sits within 100 ps of its pin and no
port path has more than a gate or two of logic. The stream ports have 1,100 ps inside on the 2 ns fabric clock.

At the tile boundary the tile's constraints give the top 60% of the period (533.3 ps) on the inputs and 55%
(488.9 ps) on ``res_data``, counted from the registers' mean clock arrival rather than the clock pin, because the
tile's own clock tree delays its outputs. The top's tree is built with each tile's measured insertion delay so that
tile, bank and shuffle registers are balanced, and a flat timing run checks every shuffle path from register to
register.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% on each rail. It is shared out as 2% in the top, measured at the tile supply pins, and 1%
inside a tile, with 3 mW for each SRAM macro.

Edges over the tiles
~~~~~~~~~~~~~~~~~~~~

A top net that runs into or over a tile crosses the tile's M6 wires on M7, at right angles. Each crossing couples
the two wires, so a tile wire that switches against the top net while the net is in transition moves the net's
delay. The slower the net's edge, the more a given coupled charge moves it, so the coupling sets an upper bound on
the edge. We state that bound in the tile's constraints, as the limit on the edge at every tile input, and let the
top's repairs meet it, instead of the layout tool's own guard on such nets, which no constraint states.

The coupling comes from the extraction rules and the tile's final layout:

====================================================  ==========================================
Quantity                                              Value
====================================================  ==========================================
M7 wire over a full M6 plane, no neighbours           0.064 fF/um (extraction rules, M7 over M6)
tile's M6 signal wire over its tracks                 11,334 um of 71,080 um, so 16% in use
coupling to the tile's M6, per um of top wire         0.010 fF/um (0.064 x 0.16)
crossings per um of top wire (M6 pitch 0.064 um)      2.5, so 0.0041 fF each
top net's own capacitance on M7                       0.157 fF/um with the coupling, plus 1 fF of pins
weakest driver the repairs may use (INVx1, LVT, SS)   11.6 ps of edge per fF of load
tiles' input transition limit (views, all corners)    310.9 ps at the lowest pin
====================================================  ==========================================

The tile wires under a top net carry unrelated bits, so their directions are independent and their coupled charge
adds up as a random sum. For N crossings we take three standard deviations, so 3 sqrt(N) crossings switch against
the net, and a run of L um over a tile couples C = 3 sqrt(2.5 L) x 0.0041 fF. The driver must supply twice that
charge during the edge, which moves the net's threshold crossing by about 2 C s, where s is the driver's edge per
unit of load. The same driver gives the net an edge of E = s (0.157 L + 1), so the longer the run, the slower
the edge and the larger the shift. With the weakest driver, the shift reaches the flow's 5 ps hold margin at
L = 123 um, where the edge is 235 ps. Below the tiles' own input limit of 310.9 ps, this is the bound that binds,
so every net into or over a tile keeps an edge of at most 200 ps at every corner, which also leaves room for the
wire's own resistance. Stronger drivers reach a given edge only over longer runs, where the shift stays smaller.

The tile's M6 wires see the top's M7 wires too. The top uses about 9% of its M7 tracks, so even with every top wire
above it switching the same way, a tile wire couples about 3% of its capacitance (0.061 fF/um to a full M7 plane
against 0.176 fF/um in all), and its glitch stays far from a gate's threshold whatever the top's edges are.

The tile's constraints state the limit with ``set_max_transition`` on every input but the clock. The timing views
don't carry a port's limit on their own, so the views stage writes it into each input pin of the views, where the
top's repairs and sign-off's electrical check read it. A net that only passes over a tile has no pin there, so the
project's edge check reads the edge of every net with a pin on a tile or a wire over one on the final layout, in
both modes and at the slow, typical and fast corners, and fails where one is over the limit.

Clocks and modes
----------------

============  ===============  ============  =======
Clock         Port             Period        Mode
============  ===============  ============  =======
``clk``       ``clk``          888.89 ps     func
``fab_clk``   ``fab_clk``      2,000 ps      func
both          both             10 ns         shift
============  ===============  ============  =======

The clocks are asynchronous. Words cross between them only through the two Gray-pointer FIFOs, whose pointers pass
through two-stage synchronizers, and the resets through their own synchronizers. Uncertainty is 27 ps for setup and
8 ps for hold, with 5% on-chip variation. Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1.
Clock gates (``pie_clock_gate``, an ICG cell with SE on ``scan_en``) cover the column buffers, the accumulators, the
bank registers and the registers in the sequencer and the coefficient port that keep a result's configuration for its
commit word. Scan is full, each level's chains stay inside that level, the fabric-clock flops have a chain of their
own and no chain is longer than 1,000 flops.

Resets are asynchronous at the pins and synchronized into each clock domain, and every other flop has a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous reset. The minimum reset lengths in the interface
specification cover the three-stage synchronizers, the two-stage reset pipeline to the tiles and the synchronizer into
the other domain.

Floorplan
---------

The tile is near-square at 60% starting utilization, with every signal pin and its clock pin on the east edge. It
routes on M1 to M6 and has its supply pins on M6. The top stands four tiles in a column on each side of a central
column of banks and logic, with the east tiles mirrored (MY) so that their pins face the center. The banks stand in two
columns of four in the middle of the central column, set A on the west (MY, pins east) and set B on the east (R0, pins
west), so that both sets face the shuffle between them. The coefficient port registers sit at the north end of the
central column and the stream FIFOs at the south end. The core clock enters at the north and runs down the center to
the tiles' clock pins at their mid-height. The top routes signals up to M7 and builds its grid on M8 and M9, with M5
straps over the banks' M4 rails. Channels between tiles are at most 12 um wide.

The top's pins follow a written order across the central column, alternating between M5 and M7. On the north edge,
from west to east, come the read beat, the request, ``clk`` and ``rst_n``, and the write beat, with bits j and
64 + j of each beat side by side because they meet at one word bit behind the beat registers. On the south edge come
the west tiles' scan chains, the core chains and ``scan_en``, the estimate stream, ``fab_clk`` and ``fab_rst_n``, the
status stream, the fabric chain and the east tiles' chains. The floorplan check holds every pin to that order, and
the hand-off's pin-order file lists the placed positions.

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made in the metal masks alone. The fixes made
so far (the commit word's configuration, the configuration-good word's fields) and the ones we expect touch the
status words, the parser, the sequencer and the coefficient port: small decodes of a state or a code, a field that
one more condition selects, an enable, a register of a few bits. Such a fix needs gates that decode and combine
(NAND, NOR, AND-OR, OR-AND), a select to choose a field, an XOR for a compare or a parity bit, inverters and
buffers to fix a polarity or drive a longer net, a register, and constants. One group holds them all:

===========  ==========================  =====  =========================================================
Kind         Cell                        Count  Use
===========  ==========================  =====  =========================================================
flop         ``SDFHx1``                  1      a register bit, clocked from the tree
inverter     ``INVx2``, ``INVx4``        2      polarity, or a stronger drive
buffer       ``BUFx2``, ``BUFx4``        2      a longer net, or a delay for hold
NAND         ``NAND2x1``                 2      decode
NOR          ``NOR2x1``                  2      decode
AND-OR       ``AO21x1``                  2      an enable ANDed into a term, a term ORed in
OR-AND       ``OA21x2``                  1      a sum term with a condition
2:1 select   ``AO22x1``                  1      a field chosen by a select and its inverse (the library
                                                has no multiplexer)
XOR          ``XOR2x1``                  1      a compare or parity bit
tie          ``TIELOx1``, ``TIEHIx1``    2      constants; the low tie holds every spare input
===========  ==========================  =====  =========================================================

All are LVT, the flavour of the logic they stand in for, so a spare adds no SLVT leakage. A group is two rows of
3.2 um and takes 1.71 um2. The spares are left out of the SLVT share, since they carry no logic until a fix uses
them, and the census counts them as a group of their own, never as flow-added buffers.

The groups stand on a grid over the area that the registers span, each grid point moved onto the nearest row, and
a register that the grid leaves more than 25 um from a group gets a group on the row beside it. The tile's grid
is 4 x 4 at a pitch of 16.5 um, and its farthest register is 11.4 um from a group. The top's pitch is 35 um,
which gives 11 groups over the central column and the channels, and more beside bank and reset registers, so that
its farthest register is within 25 um of one (release 2.0: 7 more, farthest register 24.4 um).

=====================  ==============  ==============  =============  ======================
Level                  Groups          Spare cells     Share of       Farthest register
                                                       placed cells
=====================  ==============  ==============  =============  ======================
``pie_tile``           16              256             1.5%           11.4 um
``pie_top``            18              288             1.8%           24.4 um
``pie_top_1250``       15              240             1.5%           24.8 um
=====================  ==============  ==============  =============  ======================

A fix that takes a spare from the farthest group adds about 50 um of wire to the path (25 um there and back), and up
to 70 um where the route runs around. At SS, with an x2 driver into an x1 spare, that costs about 39 ps for 50 um
and 54 ps for 70 um, plus about 7 ps for the wire's resistance (``scripts/spare_detour.tcl``).

A spare flop's clock pin is on the level's core clock (``clk``) from placement on, so the tree takes it as a sink
and a fix that uses it changes no clock net. Its D, SI and SE pins are tied low and it stays off the scan chains:
it holds no function until a fix uses it, and a fix that does can leave the chains as they are or stitch the flop
into its neighbour's chain in the same metal change. The scan check counts the spare flops off the chains and fails
on any other flop that is. In each top the five groups nearest the packet interface's registers clock their flop
on ``fab_clk``, so that a metal fix in the fabric domain also finds a register.

Inputs go to the group's low tie cell and outputs stay open, so a spare only leaks. Every spare but the flop is
``dont_touch``, since repair would take out a buffer that drives nothing, and a ``dont_touch`` flop stops the tree
builder. Each stage of the flow counts the spares against the placement's record and fails on a missing one.

Speed grade 1.25 GHz
--------------------

The block has a second grade with ``clk`` at 1.25 GHz (800 ps) and the function of release 1.3, both ECOs included.
It is the same design in the same chip floorplan: the outlines, pin sides, pin orders, central column and channels
are release 1.3's, and so are the module, port, clock and mode names. Its two levels, ``pie_tile_1250`` and
``pie_top_1250``, build beside release 1.3's four from the same commit, with constraints of their own
(``constraints/pie_tile_1250_func.sdc``, ``constraints/pie_top_1250_func.sdc`` and ``..._shift.sdc``) and settings
in ``flow/pie_tile_1250/`` and ``flow/pie_top_1250/``. Release 1.3's levels read none of them.

The top's RTL is release 1.3's: the frozen RTL with ECO 1's and ECO 2's patches, applied to a copy and synthesized
afresh at 800 ps as a new netlist, not as an ECO. The tile's RTL is ``rtl/``, which neither ECO touches, also
synthesized at 800 ps. Both levels are tested by release 1.3's patched testbench.

=======================================  ========================  ========================
Item                                     Release 1.3               1.25 GHz grade
=======================================  ========================  ========================
``clk`` at SS 0.63 V 100 C, hold at FF   888.89 ps                 800 ps
``fab_clk``, scan shift                  2,000 ps, 10 ns           unchanged
uncertainty, OCV, bank derate            27 / 8 ps, 5%, 10%        unchanged
coefficient port, outside / inside       578 / 310.9 ps            520 / 280 ps
stream ports                             900 ps on ``fab_clk``     unchanged
tile inputs / results, top's side        533.3 / 488.9 ps          480 / 440 ps
bank power for the IR analysis           3 mW                      3.34 mW
tone at two iterations, fetch latency    1,200 cycles, 5 cycles    unchanged (960 ns)
=======================================  ========================  ========================

Uncertainty stays at 27 ps because jitter and margin don't shrink with the period, so the grade loses 88.9 ps of
every core path, not 10%.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

All budgets count from the registers' mean clock arrival, as in section Port budgets. An SDFHx1 takes about 17 ps
of setup and 65 to 90 ps from clock to output at SS, depending on its load and flavour.

=========================================  ==========================================================
Path                                       Budget at SS
=========================================  ==========================================================
coefficient input pin to port register     280 - 27 - 17 = 236 ps, plus the register's lead or lag
                                           on the mean
coefficient port register to output pin    280 - 27 = 253 ps, clock to output included
tile input pin to its register             800 x 40% - 27 - 17 = 276 ps
element register to ``res_data`` pin       800 x 45% - 27 = 333 ps, clock to output included
read-data register to tile pin (top)       800 x 60% = 480 ps, clock to output included; the tile's
                                           view adds its 276 ps and setup, the top's check its own 27
tile pin to bank write register (top)      800 - 333 - 27 - 17 = 423 ps after the tile's view, or
                                           800 x 55% - 27 - 17 = 396 ps against the tile's budget
bank clock to read-data register           800 - 27 - 17 - 227 x 1.10 = 506 ps of wire
request register to bank pin               800 - 27 - bank setup x 1.10, less the hold buffers
accumulate loop, register to register      800 - 27 - 17 = 756 ps, clock to output included
=========================================  ==========================================================

Each level's constraints charge the uncertainty on their own checks, so a path across the tile boundary is charged
once in flat timing and up to twice in the levels' budgets: the tile keeps 27 ps on its outputs that the top's
check at the bank write register charges again. The budgets are therefore pessimistic by up to 27 ps, and the
flat timing script, which charges it once, is the measure of every shuffle path.

The coefficient port keeps a register at every pin, with no logic between, so 236 and 253 ps still leave about
150 ps for the wire and a buffer. The budget stays 65% of the period, as the statement gives it, although the
neighbour's wire across the precoder data path does not shrink with the period: at 578 ps outside the inside would
be 222 ps, 178 ps at an input and 195 ps at an output. The integration notes therefore give the port paths' slack at
520 ps, so that the chip can see how far the grade also meets release 1.3's 578 ps. The registers' clock taps are
sized from routed figures within sign-off's port skew window (5% of the period or 30 ps on ASAP7). An early tap on
an input register takes from the pin's path what it gives the path behind the register, and a late tap on an output
register does the reverse, so an input register's early tap is moved back toward the tree's mean where its pin path
needs the time and the path after it allows, and an output register gets an early tap only where its pin path needs
it.

The tile's budgets stay at 60% and 55% of the period, so every shuffle path is one cycle of 800 ps from register to
register with no exception, checked by the flat timing script. Release 1.0's flat timing found at least 118 ps to
spare on the shuffle paths at 888.89 ps, which would leave 29 ps at 800 ps, and release 1.3's top lost 30 ps of
setup when its edge guard on those nets was taken off, so no figure of an earlier release bounds them at 800 ps.
The grade's flat timing measures them. Skew across the boundary would break the balance that the budgets count
from, so if a shuffle path misses, its lever is a fifth fetch stage in the shuffle, within the statement's five
cycles, built under the rules of lever 5 below.

The bank paths have room: the macro's clock to output is 227 ps in its typical view, 250 ps with the 10% derate,
and the read-data registers stand beside the bank pins. The input side carries the hold buffers for the banks'
50 ps hold time at every corner, about five on each input, which cost some 75 ps at SS of a path that has several
hundred.

The element's accumulate stays a single-cycle loop: the 40-bit sum of the product and the accumulator must settle
in 756 ps including the accumulator's clock to output. In release 1.3 the loop was not among the tile's worst paths,
which bounds its slack only from below by the tile's +42.9 ps, so the accumulate check reports the loop's own slack
at SS on every tile. Skew gives a register's path back to itself nothing, and a third multiplier stage lies before
the loop, so its levers are SLVT and sizing, then a carry-save accumulator that keeps the cycle count and the
rounding. The fetch latency stays four cycles, since no stage is added between the bank request and the element
operand.

Hold at FF does not depend on the period, but every lever below changes it: a faster cell or a delayed capture
clock shortens the hold of the short paths into the same registers. Release 1.3 kept +7.8 ps at FF, with the flow's
routed repairs at 9 ps and sign-off's goal at +5 ps, and the grade keeps the same margins.

The static IR drop keeps 2% in the top and 1% in the tile, with 3.34 mW for each bank. Release 1.3 dropped 1.316% in
the top and 0.315% in the tile. If all of it scaled with the frequency, the grade would drop 1.46% and 0.35%, 1.81%
in all against 3%.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's tile netlist, laid out at 800 ps, would be about 46 ps short on the multiplier's first stage. The
top's shortfall depends on the class of its worst path (a core path at +53.4 ps would end at -35.5 ps, a
coefficient port path at +22.5 ps), so the grade's first routed top gives it by path class. Both grade netlists are synthesized at 800 ps, so synthesis already sizes and picks the
flavour for the shorter period, and the layout runs the release's flow. What the routed layouts still miss against
the project's +30 ps setup margin and sign-off's +5 ps hold is closed by the levers below, in this order, each
judged on routed timing with setup at SS and hold at FF together:

1. SLVT on the worst paths, within 28% of the cells at each level (release 1.3: 6.6% and 0.9%).
2. Sizing and the placement of the multiplier's cells, read from the worst paths and the layout picture.
3. Useful skew on the capture registers where the stage after them has slack. A clock delayed by 46 ps at SS is
   delayed by about 25 ps at FF, and every path into those registers loses that much hold, so the skew goes only to
   registers that need it and is capped by the FF hold of the shortest path into them. Any hold buffer it costs is
   counted at its SS delay. The tile's views hand the top the mean arrival over all its registers, which a delayed
   group moves (500 flops delayed by 46 ps move it by 7 ps), so the views are written after the skew and the flat
   timing judges the shuffle paths.
4. Logic changes that keep the function and the cycle count, such as splitting the partial-product fanout.
5. A third multiplier stage, only if the first four leave a miss at the routed tile. It delays every result by a
   cycle. A product's last row reaches the other column buffer about 7 cycles after its last broadcast entry and is
   read from step 15 of the next product on, so products still start back to back and the tone grows by about a
   cycle of fill, which the workload run measures against 1,200 cycles. The top times its result writes and its
   last-write flag from the broadcast, so the change must carry a valid with the results or make the top's result
   latency a parameter of the grade, equal to release 1.3's at the release value.

An RTL change needs a timing report as its reason and goes behind a parameter or a file of the grade's own, so that
release 1.3's levels build unchanged, and equivalence shows the release build equal to release 1.3's RTL. A
pipeline change gets its plan reviewed before it is built. The run records of the grade give each lever's trial with
its SS setup and FF hold before and after.

Spare cells, scan and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries release 1.3's spare groups on the same grids. At the top, the groups nearest the packet
interface's registers clock their spare flop on ``fab_clk``, since a metal-only fix in the fabric domain needs a
flop there. Scan, chains and clock gates are as in release 1.3.

Power at TT is stated against release 1.3's, with the dynamic part scaled by 1.25 / 1.125 and the static part
(leakage and the banks' standby) kept apart, so that the grade's own cost in leakage and larger cells shows.

Routing margin at the shuffle's centre
--------------------------------------

Release 1.4's grade top routes with no gcell edge over capacity, but its tightest area, in the strip between the
bank columns (x = 90.59 to 114.07 um) near the middle of the bank stack, sits at 103% of what detailed routing can
fill, and its zero overflow rests on one placement (``runs/21-grade-top.rst``). This section takes the cause out
for the grade's top. Release 1.3's four levels keep their sources and layouts.

What the measurement shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kept layout was measured at the route stage's first global route (``scripts/strip_demand.py`` on the output of
``flow/pie_top/strip.tcl``, ``runs/23-strip-measure.rst``). Use is the router's usage over its capacity in tracks.

============================  ======  ======  ======  ======  ======  ======
Strip area                    M2 H    M3 V    M4 H    M5 V    M6 H    M7 V
============================  ======  ======  ======  ======  ======  ======
whole stack, y 66 to 241 um   56%     67%     49%     68%     52%     74%
y 100 to 130 um               60%     69%     50%     70%     55%     76%
centre, y 144 to 170 um       59%     86%     56%     87%     57%     91%
y 180 to 210 um               61%     74%     54%     74%     59%     82%
tightest area (4 x 4 gcells)  61%     97%     59%     98%     56%     100%
============================  ======  ======  ======  ======  ======  ======

The limit is the vertical tracks. M3, M5 and M7 fill toward the centre, while M2 and M4, which the cells' pins
reach, stay near 60% even in the tightest area. So pin access is not what runs out, although the 10 x 8 um around
the tightest area holds 233 cells and 1,299 signal pins (16 per um2), 116 of them 7- and 8-input AND-OR cells of
the read selects.

Nets crossing the strip's middle, by class (a net counts once):

===================================  ============  ==========  ======================
Class                                y = 153.5 um  y = 165 um  through tightest area
===================================  ============  ==========  ======================
bank read data                       277           199         49
write source words (loader, port)    213           215         14
broadcast and column words           102           99          32
result words                         65            64          1
other sequencer and tile controls    88            80          22
bank requests                        40            53          2
read select controls                 20            34          16
drain words                          8             41          16
write select controls                11            12          0
clock, scan enable, scan chains      18            21          1
all                                  842           818         153
===================================  ============  ==========  ======================

The cause is on the read side. The three 8:1 read selects (broadcast, column and drain) take all 512 read data words
and sit at the centre, where those words meet, so the read words of the far half of the stack cross the middle and
the selects' own wiring fills the centre's vertical tracks. Row 1 (banks 1 and 5, y = 154.7 to 196.7 um) adds to
it: its read pins lie in the lower 18.2 um of its pin edge (y = 154.7 to 172.9 um), so its read data registers
stand at y = 163 to 165 um, in the tightest gcells. The write side is already where it belongs. The write selects
of each bank stand by its write pins (median y = 188 um for the north banks, 136 um for the south ones), no write
data word into a bank crosses the middle, and the 256 write source words cross once each, as any source that
serves both halves must. The scan enable (6 nets) and the select controls (31 nets at y = 153.5 um) are small.

Fixes
~~~~~

1. The read selects as a tree (release 1.5's patch of the grade's RTL, in ``rtl/pie_shuffle.sv`` since release
   2.0). Each select becomes a 4:1
   select over each half of the stack (banks 0, 1, 4 and 5 in the north, 2, 3, 6 and 7 in the south, told apart by
   bit 1 of the bank number) and a 2:1 select of the halves. The selects are 3-bit binary codes, so the tree is the
   same Boolean function. The halves' words are kept nets, so synthesis keeps the tree. Across y = 153.5 um, the
   256 read words of the south half give way to its three half words (192 nets) and a few controls, about 784
   nets in all (-7%), if the first levels stay in their halves. At y = 165 um the 199 north read words give way to
   192 north half words. The drain's 2:1 select has three pins, at the two half words and the coefficient port in
   the north, so the placer puts it by the north half. The crossings fall little. What the tree removes from the
   tightest gcells is the selects' own wiring: 49 read words, 32 select outputs, 16 select controls and 16 drain
   words pass through the router's tightest area, most of them to the 116 wide cells there.
2. The bank stack opened at its middle (``bank_middle_gap`` of 40.5 um, in both tops' setup since release 2.0). The peak at the
   middle is the selects' own wiring on top of the crossing traffic (about 800 nets), and both meet where only the
   23.48 um strip between the bank columns carries vertical routes on M3, while the centre column is 65.56 um wide
   and its ends above and below the stack (64 um each) hold little (the vertical layers at 48 to 58% at the
   stack's ends). Moving each half of the stack 20.25 um toward its end gives the select logic and the crossing the
   whole column's width for 40.5 um and leaves 44 um at each end for the port and stream logic. The crossing still
   passes the strip beside the inner bank rows (the necks at y = 132.4 and 174.9 um), so the measurement is read
   there too. The banks keep their columns, orientation and the 4.32 um gap to the tiles (R19), and the outline and
   pins don't change. The floorplan check holds the rows, the opening and the stack's centring.
3. Beside those, placement settings. With the release's settings (bins 0.60, routing estimate 0.85) the tree and
   the opening came to 100% and 99% of what detailed routing can fill, since routability-driven placement stops
   once its own estimate meets its target. Holding the estimate to 0.75 with bins of 0.45 (release 1.4's) gave 95
   to 99% over three seeds, and with bins of 0.60 one edge over. These are settings beside the fixes, chosen from
   those runs, and the run record gives each.

Tried and dropped, from the trials' figures (``runs/25-strip-fixes.rst``). Row 1 upside down (its read pins out of
the tight area) gave the same tightest area as the tree alone (100% against 99 to 100%), since its write side came
to the middle instead (M2). Placement regions that held each half's first level in its half acted as fences for
every other cell and left 13 to 39 gcell edges over. Left free, the placer put both first levels and the 2:1 selects
north of the middle, so the south read words still cross it; the stack's opening gives that traffic room rather than
moving it.

Not taken, from the measurement. The centre's pin density is not the limit (M2 and M4 at 59 to 61% in the tightest
area), and the tree takes the wide selects out of the centre, so synthesis keeps its cells. The scan enable's 6
nets don't justify a tree of their own, and none passes through the tightest area. Copies of select control
registers would add their own input, clock, scan enable and scan nets (R18) for 31 control nets, so they are not
built. The gap's use is given for every run (release 1.4: M3 87 to 88%, M5 84 to 86%, M7 89 to 91%, with some
gcells full on one layer where the tiles' pins climb); it gets no target of its own, since it routes with no edge
over capacity today.

Timing and function
~~~~~~~~~~~~~~~~~~~

Every read path stays register to register in one cycle with no exception. The read data register drives the two
select levels and then the tile's ``bc_data`` or ``col_data`` pin, which the top times against the tile's input
budget (its side of the boundary budget at 800 ps), or the coefficient port's drain register. Release 1.4's top
closes the paths into the tiles at +87.5 ps at SS, and flat timing closes the shuffle reads at +148.9 ps. The tree
adds a 2:1 level (about 20 ps at SS) and the half words' wire and repeaters, and the opened stack moves every bank
20.25 um from the middle, so a read word from a middle row travels up to about 40 um more. At the spare-cell
section's figure (39 ps for 50 um, plus about 7 ps of resistance) that is about 36 ps, so the paths into the tiles
could come to about +30 ps, at the margin. The result writes (the banks move, the tiles don't), the drain paths to
the coefficient port and the port's clock taps, which the new tree sets again, are read from the first routed run
by path class, with the port's slack at 520 ps and at 578 ps. If the paths into the tiles fall under +30 ps, the
opening is made smaller before any other lever. More logic on the read paths only lengthens their hold, but the
banks' clock pins move with them, so the flow's hold at the bank inputs is compared with sign-off's again on the
opened layout before the ECO margin is set. The edge check holds the nets into the tiles at 200 ps.

The patch adds no register and changes no cycle, so the fetch latency (4 cycles) and the tone time (1,024 cycles)
stay. The chains keep their flops, but the order within each chain follows the placement and may change. The grade's
bench (release 1.3's, with both ECO bench patches, held in the lock) runs on the RTL and the netlists, sign-off
proves the grade's netlist equal to the grade's RTL, and the project's equivalence run proves the grade's
synthesized netlist equal to release 1.4's grade RTL without the patch, which shows that the tree changes no
function. The routed-wire ECO stage only pads hold, and both ECOs are in the RTL that the patch is applied to, so
neither is affected. The banks keep their orientation, and sign-off's grid, IR and supply checks see them at their
new heights. The spare groups follow the release's rule on the grade's own placement.

Seeds and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~

The targets hold at the kept placement seed (1) and at seeds 2 and 3: no gcell edge over capacity in the route
stage's first and incremental global routes and in the ECO stage's incremental route (R21), and each of those routes'
tightest area under 100% of what detailed routing can fill. The same fixes are also built into a separate trial of
release 1.3's top, from its own RTL with the patch, up to its global route only. It changes none of release 1.3's
levels and is recorded, so that the 1.125 GHz line's next base-layer change knows what it gains.

Hold agreement at the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off read hold at the banks' data inputs 4.2 ps below the flow. The flow's and sign-off's per-endpoint hold are
compared on the same layout, split into parasitics, library and clock, and the flow is corrected at the cause in the
grade's own files. Release 1.3's final DEFs are compared byte for byte after the change (R20). The routed-wire ECO
margin is then derived again as 5 ps plus the worst flow-to-sign-off gap over all endpoints within 15 ps of slack.

Release 2.0: one RTL, the opened stack at 1.125 GHz
---------------------------------------------------

Release 1.5 carried the 1.125 GHz line as release 1.3's routed top with two metal changes on it, ECO 1 and ECO 2,
while the 1.25 GHz top had moved on to the read-select tree and the opened bank stack. Those two fixes can reach the
1.125 GHz line only with new base layers, so release 2.0 is the block's next full-mask version. It adds no function.

Fold
~~~~

Both ECOs' RTL and bench changes and the read-select tree are in the base sources, so both grades build from one
``rtl/``, and the specification states the status words' fields as the block's behaviour (the interface
specification, section Status words). The locked testbench is release 1.5's ECO 2 bench. Every source file equals
release 1.5's 1.25 GHz top sources, and ``make equiv-fold`` proves both tops' synthesized netlists equal to those
sources taken from release 1.5's commit, which shows that the fold is exact before any layout
(``runs/27-fold.rst``). The 1.25 GHz grade's layouts therefore rebuild byte for byte, and so do both tiles, whose RTL
and flow do not change. The ECO levels and their patches retire; their planted bugs become faults of both tops.

The configuration registers that ECO 1 added keep no reset. A reset there would have to be ``rst_n`` alone, since a
draining tone goes on through a reset of the fabric domain alone and its commit word must still carry its
configuration (R24). Leaving them as they are keeps the fold exact, and they are loaded before any word carries them.

Floorplan and placement of the 1.125 GHz top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps its outline, pins, tile places and channels and takes the grade's floorplan change: the bank stack
opens by 40.5 um at its middle, so the bank rows stand at y = 46.15 to 88.15, 90.35 to 132.35, 174.95 to 216.95 and
219.15 to 261.15 um, and the coefficient port's and the packet interface's regions each lose 20.25 um of height.
Both tops now share one setup: the opened stack, the placer's routing estimate of 0.75 and bins of 0.45, fresh spare
groups with five flops on ``fab_clk``, and routed stages timed on OpenROAD's extraction. The grade's own setup only
names its tile.

The only evidence for this top had been one trial at one seed (98%), so it was built at placement seeds 1 to 3
through global route before anything else was decided, with the north bank rows turned over as the next lever if a
seed reached 100% (R23). No seed did, so the settings were kept as the grade's:

=====  ================================  ==========================================
Seed   First / incremental global route  Whole layout after the ECO stage, afresh
=====  ================================  ==========================================
1      96% / 96%, 0 edges over           96%, 0 edges over
2      95% / 95%, 0 edges over           96%, 0 edges over
3      97% / 97%, 0 edges over           97%, 0 edges over
=====  ================================  ==========================================

Release 1.5's 1.125 GHz top stood at 103%. The kept layout's margin is 4 points at its own seed and 3 points at the
worst seed. The strip between the bank columns peaks at 80% (release 1.5: 89%), and the router's tightest area has
moved to the east gap beside the tiles' pins (``runs/28-top-seeds.rst``). Because the ECO stage's own route counts
only the nets that it routes again, the whole layout after the ECO is routed globally afresh from the stage's
database for this figure (R25).

Timing by path class
~~~~~~~~~~~~~~~~~~~~

Every bank moves 20.25 um from the middle, so slack is read by class on the first routed layout of each grade (R26,
``runs/29-path-classes.rst``). At 1.125 GHz the reads into the tiles keep +157.7 ps or more at SS in every bank row,
the result writes into the moved banks +164.4 ps or more, and the south half's drain +168.6 ps. The coefficient port
is the tightest class at both grades: +61.5 ps on its inputs at 578 ps in the 1.125 GHz top (release 1.5: +79.2 ps),
and in the 1.25 GHz top +58.1 ps at 520 ps and +0.1 ps at 578 ps, as in release 1.5. Sign-off gives the 1.125 GHz top
+59.4 ps of setup and +7.8 ps of hold.

The worst edge on nets into or over the tiles is on ``res_data`` in both tops (194.9 ps at 1.125 GHz, 191.0 ps at
1.25 GHz, against 200 ps). The outer tiles drive those results unbuffered for about 100 um down the gap beside the
banks, since the repairs' inverters now sit at the write selects' end, and the edge follows the run's coupled
capacitance.

Hold and the ECO margin
~~~~~~~~~~~~~~~~~~~~~~~

With both tops timed on sign-off's extractor, the flow's hold at the banks' data inputs is within 0.6 ps of sign-off's
on both (``runs/30-hold-agreement-2.0.rst``). The ECO margin is derived on each top's own layout as 5 ps plus the
worst gap within 15 ps of slack: 6 ps on the 1.125 GHz top and 7 ps on the grade's, and the shared setting keeps
7 ps. The tiles keep 9 ps, which covers their measured 1.12 ps gap (R27).

Power recovery of the tile
--------------------------

Release 2.0 left the tile as release 1.3 built it. Its clock tree, register clocking and cell sizes had never been
recovered, and the eight tiles take half of the block's power at TT: 7.2055 mW each of the 1.125 GHz block's
113.98 mW, and 7.9056 mW each of the 1.25 GHz block's 125.63 mW. The banks take about 50 mW and 55 mW, which no
layout change moves. Release 2.1 recovers the tile's power at both grades, to at most 90% of release 2.0's figure
(6.48 mW and 7.11 mW), and sizes the tile's result drivers for the top's wires.

Measurement
~~~~~~~~~~~

``scripts/tile_power.py`` reads a tile's sign-off run and splits sign-off's per-instance power by unit, by kind,
by register group, over the clock tree and over the flow's buffers (``runs/32-tile-power.rst``). It gives release
2.0's figures again to the last digit. The flops' clock-pin part is their power in a session that quiets their data
pins. At 1.125 GHz, release 2.0's tile splits as follows (the 1.25 GHz tile in the same proportions, within a point):

=======================  =========  =====
Kind                     uW         Share
=======================  =========  =====
flop clock pins          1,498      20.8%
flop data                1,273      17.7%
clock buffers and wire   1,360      18.9%
clock gates              60         0.8%
logic                    2,365      32.8%
flow's buffers           585        8.1%
hold buffers             65         0.9%
total                    7,206      100%
=======================  =========  =====

Leakage is 38 uW, inside those kinds. Three facts decide the levers:

- About 380 ungated flops take new data on few cycles. The row tags of the four pipeline stages change 0.011 times a
  cycle, the rounding and result registers 0.027 times and the column-load pin registers 0.12 times, while each of
  these 374 flops draws about 1.2 uW through its clock pin. The operands, partial products, products and
  accumulators change 0.33 to 0.45 times a cycle, and ``bc_data_q`` 0.22 times.
- The clock tree has 408 buffers, 305 of them leaves that drive only 10 sinks on average. The part that toggles on
  every cycle takes 1,224 uW in its buffers for 1,084 flops, and 135 of its buffers are there, besides the leaves,
  to balance the gated entries' branches.
- The flow's repair buffers (720 cells, 539 uW) sit mostly on the operand registers' fan-out into the four partial
  products (88 of them on ``operand_a``, 232 uW). The column read select and the column-load word draw none beyond
  their logic, so the RTL change that the plan held ready for them has no cause.

Levers
~~~~~~

=================================  ============================================  ===================================
Lever                              Change                                        Sign-off power, 1.125 / 1.25 GHz
=================================  ============================================  ===================================
release 2.0                        none                                          7.2055 / 7.9056 mW
1, register gating                 13 new gates: the four row-tag stages, the    6.4482 / 7.2086 mW
                                   rounding and result registers of each
                                   element, and the column-load pin registers
2, clock tree and the boundary     leaves of at most 24 sinks within 30 um       6.1617 / 6.8032 mW
                                   aimed at 60 ps at SS; result pins loaded
                                   with 26.4 fF and held to 149.7 ps
3, size recovery                   the layout tool's power recovery at 40 ps     no cell changed, not kept
                                   of setup margin after global route
4, buffers by cause                none (no cause found on the select or the     not taken
                                   column word)
5, three-multiplier product        none                                          held back
=================================  ============================================  ===================================

Each tag stage is clocked only with its row's last entry, which is the only entry whose tag is read, so the result
is exact. The column-load registers are clocked by ``col_valid`` at the pin. That enable crosses the tile's edge and
is timed at its gate against the input budget. ``bc_data_q`` stays as it is: it changes 0.22 times a cycle, and its
only enable would rest on the top's read order, which the tile can't see. The tree change was judged on placed and
routed trial layouts with a quick power estimate before it was signed off. The tile's clock power falls from 1.42 mW
to 0.96 mW, and its every-cycle part from 135 buffers to 63. The result is 85.5% of release 2.0's power at 1.125 GHz
and 86.1% at 1.25 GHz, so levers 3 to 5 are not needed. Lever 4's one candidate, a copy of ``operand_a`` for each
pair of partial products, would add 64 flops to save part of 232 uW, and it is left for a later release.

The tree's new clusters move the tile's port registers further from the mean clock arrival: 5.3 ps at 1.125 GHz and
5.9 ps at 1.25 GHz, where release 2.0 had 3.0 ps and 2.1 ps (sign-off's port skew, against its limit of 30 ps).
A tighter skew limit for the tree changed nothing, moving the port registers onto leaves near the mean after the
tree made them worse once routed, and larger clusters (32 sinks within 50 um) gave 3.2 ps and 3.3 ps for about 90
and 180 uW more. This item stays open.

The tile's boundary
~~~~~~~~~~~~~~~~~~~

Each result pin is loaded in the tile's constraints with the worst routed ``res_data`` net of release 2.0's two tops
at their three seeds, and its edge at the pin is limited to 185 ps less the worst edge degradation along such a net.
``scripts/result_load.tcl`` measured both on the six layouts after their ECO stage, at SS:

==================  ===================  ===========================  ========================
Layout              Largest net load     Largest degradation           Worst edge at a sink
==================  ===================  ===========================  ========================
1.125 GHz, seed 1   24.55 fF             28.25 ps                     194.9 ps
1.125 GHz, seed 2   26.01 fF             35.26 ps                     190.9 ps
1.125 GHz, seed 3   26.33 fF             32.25 ps                     190.6 ps
1.25 GHz, seed 1    24.53 fF             34.16 ps                     191.0 ps
1.25 GHz, seed 2    21.96 fF             24.74 ps                     163.8 ps
1.25 GHz, seed 3    24.88 fF             26.69 ps                     187.1 ps
==================  ===================  ===========================  ========================

The load is therefore 26.4 fF and the limit 185 - 35.3 = 149.7 ps. Both worst figures are taken, though they are on
different nets, so that any net meets 185 ps at its far end if the tile's pin meets the limit. Sign-off's port entry
for the result pins carries the same load, so the tile's power includes it: 12.7 uW at 1.125 GHz and 12.2 uW at
1.25 GHz more in the output buffers, 0.2% of the tile. The edge is measured at every ``res_data`` sink on both rebuilt
tops by the project's edge check.

What is held
~~~~~~~~~~~~

The tile's outline, pin shapes, pin order and abstract are unchanged, so both tops keep their floorplans and the
hand-off pin orders stand. The bench and the model are unchanged, the placed tile is proved equal to its RTL at both
grades, and the tile's mutant draw keeps its earlier survivors with one new one, which a unit-bench case now kills.
Both tops are rebuilt on the new tiles and measured at three placement seeds through the ECO stage, as in release
2.0.

On the new tiles the 1.125 GHz top routes at 94 to 96% at all three seeds. Its ECO stage keeps 10 ps of hold margin,
because the flow-to-sign-off gap moved to 4.2 ps at a scan input of the tiles' reset registers. The 1.25 GHz top
reaches 100% at seed 1 with release 2.0's settings, with no gcell edge over. The changes that cured it (a density cap
over the strip's north neck with a routing estimate of 0.70) took the coefficient port's early registers out of
sign-off's port window, so the top keeps release 2.0's settings and the miss stays open (``runs/33-tops-2.1.rst``).
Its ECO stage keeps the edges 20% under their limits, the scan enable's tree included, where sign-off read 331 ps
against 320 ps.

Sizes from the layout
---------------------

==============================  =========================  ===============================
Item                            pie_tile                   pie_top
==============================  =========================  ===============================
synthesized cells               15,465 (3,276 flip-flops)  11,942 besides tiles and banks
placed cells, routed            17,455 (256 spares)        16,290 (288 spares, release 2.0)
die                             67.39 x 67.50 um           204.66 x 306.99 um
die area                        4,549 um2                  62,829 um2
utilization                     59.8% at the start         74% with the tiles and banks
scan chains                     4 of 800 to 832 flops      32 through the tiles, 4 core, 1 fabric
==============================  =========================  ===============================

The first synthesis came well under the plan's 25,000 cells a tile, because the multipliers map to adders more
densely than the estimate assumed, so the planned size is now about 15,500 cells a tile and 21,400 placed cells in
the top, about 165,000 in all (release 1.2's recovered layouts place 17,115 a tile and 15,379 in the top, 152,299 in
all, release 1.3's, with the spares, 17,455 a tile and 15,525 in the top, 155,165 in all, and release 2.0's 17,455 a
tile and 16,290 in the top, 155,930 in all). P stays at 2, since P = 1 would double the tone time. The tile's
outline follows from its synthesized area (counting each flip-flop as its scan twin) at 60%, and the top's from four
tiles, three channels of 10.79 um and a central column of 65.4 um for two columns of banks and the logic between
them.

RTL freeze
----------

The RTL is frozen at the layout that both levels signed off. From here on every RTL change names its reason (a
report, a review or a failing test) in its commit and in the run record that follows it.

Release figures
---------------

Release 1.0 carries the layout that the flow builds from commit 88f7239 on, signed off in a clean run of
``make signoff`` at that commit (``runs/09-clean-signoff.rst``, figures in ``runs/signoff.csv``), and again under the
sign-off command's release bars at the release commit a5c1cbd (``runs/10-release.rst``). The commits between and
after change records, documents and project scripts that don't feed the layout.

=================================  =========================  ==============================
Figure                             pie_tile                   pie_top
=================================  =========================  ==============================
outline                            67.39 x 67.50 um           204.66 x 306.99 um
die area (limit)                   4,549 um2 (4,600)          62,829 um2 (63,500)
placed cells                       17,922                     21,396 (164,772 with the tiles)
setup WNS at SS / FF               +32.3 / +240.1 ps          +83.6 / +175.3 ps
hold WNS at SS / FF                +19.2 / +5.9 ps            +22.2 / +8.4 ps
flat setup / hold, both levels     +32.3 / +5.9 ps
power at TT                        7.09 mW                    112.9 mW with the tiles (estimate)
static IR drop (limit)             0.364% (1%)                1.315% (2%), sum 1.678% (3%)
=================================  =========================  ==============================

The top's power and the figures of the bank paths rest on the banks' typical view and are estimates.

Release 1.1 is release 1.0 with ECO 1, which puts the tone's configuration into the commit word. It was made on
release 1.0's routed top by a scripted ECO stage, with the tile unchanged (``runs/11-eco1.rst``). Its top keeps
the outline, pins, grid and every release cell, adds 90 cells and removes 48, and signs off with setup +69.5 ps at
SS and +173.9 ps at FF, hold +22.2 ps at SS and +4.3 ps at FF, 21,438 placed cells, 112.9 mW and an IR drop of
1.315% (sum 1.678%).

Release 1.2 keeps release 1.1's RTL and bench and recovers both layouts: the layout tool's own edge guard on nets
into and over the tiles is off and the edge that those nets keep is stated instead (section Edges over the tiles),
the scan chains run by clock-gate domain, and hold repair pads only the ends that miss its margin
(``runs/14-recovery.rst``). ECO 1 was applied to the recovered top by its stage.

=================================  =========================  ==============================
Figure                             pie_tile                   pie_top (ECO 1)
=================================  =========================  ==============================
placed cells                       17,115                     15,379 (152,299 with the tiles)
flow-added buffers and inverters   1,715                      3,890
hold buffers                       369 (52 on scan paths)     307
setup WNS at SS                    +33.5 ps                   +91.9 ps
hold WNS at FF                     +6.5 ps                    +6.4 ps
power at TT                        7.06 mW                    112.2 mW with the tiles (estimate)
=================================  =========================  ==============================

Release 1.3 adds the spare cells (section Spare cells) to both levels, with ECO 1 applied again by its stage, and
makes ECO 2 on that top in the metal layers only: three of the top's spares put the accepted configuration into the
configuration-good status word (``runs/18-eco2.rst``). The routed repairs keep 9 ps of hold and the top's
placement is routability-driven, so that its last global route has no overflow (``runs/17-findings.rst``).

=================================  =========================  ==============================
Figure                             pie_tile                   pie_top (ECO 2)
=================================  =========================  ==============================
placed cells                       17,455 (256 spares)        15,525 (224 spares; 155,165 in all)
flow-added buffers and inverters   1,801                      3,799
hold buffers                       443 (85 on scan paths)     331
setup WNS at SS                    +42.9 ps                   +53.4 ps
hold WNS at FF                     +8.6 ps                    +7.8 ps
power at TT                        7.21 mW                    113.35 mW with the tiles (estimate)
=================================  =========================  ==============================

Release 1.4 keeps release 1.3's four levels, whose final layouts it builds bit for bit, and adds the 1.25 GHz grade
(section Speed grade 1.25 GHz, ``runs/20-grade-tile.rst`` and ``runs/21-grade-top.rst``). Both grade netlists
were synthesized at 800 ps and laid out by the release's flow, the tile in release 1.3's core and the top with bins
of 0.45 and an ECO on the routed wires that keeps 11 ps of hold.

=================================  =========================  ==============================
Figure                             pie_tile_1250              pie_top_1250
=================================  =========================  ==============================
outline                            67.39 x 67.50 um           204.66 x 306.99 um
placed cells                       17,484 (256 spares)        15,889 (304 spares; 155,761 in all)
flow-added buffers and inverters   1,811                      4,067
setup WNS at SS                    +38.9 ps                   +44.5 ps
hold WNS at FF                     +8.8 ps                    +7.0 ps
SLVT share                         6.9%                       6.0%
static IR drop                     0.308%                     1.456% (sum 1.764%)
power at TT                        7.91 mW                    125.39 mW with the tiles (estimate)
=================================  =========================  ==============================

Release 1.5 keeps release 1.3's four levels and the grade's tile, whose final layouts it builds bit for bit, and
changes the grade's top (section Routing margin at the shuffle's centre, ``runs/25-strip-fixes.rst`` and
``runs/24-hold-agreement.rst``): the read selects as a tree, the bank stack opened by 40.5 um at its middle, the
placer's routing estimate at 0.75 with bins of 0.45, routed parasitics from sign-off's extractor, and an ECO on the
routed wires that keeps 7 ps of hold.

=================================  ==============================  ==============================
Figure                             pie_top_1250, release 1.4       pie_top_1250, release 1.5
=================================  ==============================  ==============================
synthesized cells                  11,545                          12,065
placed cells                       15,889 (304 spares)             16,213 (240 spares; 156,085 in all)
flow-added buffers and inverters   4,067                           3,944
tightest area, first / last route  103% / 103%                     96% / 95% (seeds 2 and 3: 99%, 96%)
setup WNS at SS                    +44.5 ps                        +57.8 ps
hold WNS at FF                     +7.0 ps                         +6.9 ps
SLVT share                         6.0%                            2.8%
static IR drop                     1.456% (sum 1.764%)             1.467% (sum 1.774%)
power at TT                        125.39 mW with the tiles        125.63 mW with the tiles (estimates)
=================================  ==============================  ==============================
