ECO 2: the configuration-good word's fields, in the metal layers only
=====================================================================

ECO 2 makes the configuration-good status word (code 0x7) carry the configuration that it accepts: ``iterations``
in bits 3:0, ``warm_start`` in bit 4 and ``store_xh`` in bit 5 (interface specification, section Status words).
The RTL, model and bench changes are patches in ``eco/`` applied after ECO 1's; the patched RTL, synthesized as
the release's was, is the reference netlist. The layout change is a stage on the routed ECO 1 top
(``flow/pie_top/eco2.tcl``) that connects spare cells and routes the changed nets, and nothing else.

The bench's new run ``config_words`` sends 60 accepted configurations (every count from 1 to 15 with each pair of
flags) and 12 rejected ones under random stalls of ``sts_ready``, with matrix packets between them whose commit
words show that the configuration took effect, and matches all 72 configuration words in full
(``FIGURE config_words 72``). It takes the slot of the ``iterations`` run, whose cases it runs first, since
sign-off takes twelve runs. Seven planted bugs of the new fields each fail it: the flags swapped, iterations bit
0 stuck high, the fields also on the bad word, the fields from another beat's bits, the fields at bit 12, the
fields of the configuration in force, and the fields only for counts below eight.

In sign-off's faults check every planted bug is first caught by the workload or model run, since a
configuration-good word comes up in every run. Each bug was therefore also run against ``config_words`` alone in
Verilator, on the patched sources; each fails it:

================================  ==============================================================================
Planted bug                       First error of ``config_words``
================================  ==============================================================================
fields at bit 12                  ``status 70001000 has nonzero bits 27:12``
fields only below eight           ``unexpected status 70000000 (next expected: parser 7000000f ...)``
fields of the config in force     ``unexpected status 70000000 (... 70000001)``, then the watchdog
fields from the last tone bits    ``unexpected status 7000001f (... 70000001)``
fields also on the bad word       ``unexpected status 60000030 (... 60000000)``
iterations bit 0 high             ``unexpected status 70000003 (... 70000002)``
warm and xh swapped               ``unexpected status 70000023 (... 70000013)``
================================  ==============================================================================

How the change was found
------------------------

The stage finds what it needs by query, not by name, and stops where the netlist is built otherwise than it
expects: each status FIFO entry's bit is written through one AND-OR or OR-AND gate whose shared input is the bit's
write data (inverted behind an OAI); the data bit's product of sums holds the beat's bit beside the tone words'
select; the configuration registers load through an AND-OR gate whose product holds the beat's bit and the
load. The function of the result rests on the equivalence check against the reference netlist.

Each trial was a run of the ECO stage on the ECO 1 top (about 10 s), judged on the stage's routed report at SS.

=================================================================  ==============  ======  ====================
Trial                                                              Setup SS        Nets    Spares
=================================================================  ==============  ======  ====================
code 0x7 decoded from the written code bits (NOR, NAND), a         -139.8 ps       28      10, three groups
per-bit AO22 or OA21 after each data bit's write net
per bit: the beat's bit ANDed with code bits 29:28 (codes 0x3      -82.3 ps        35      18, three groups
and 0x7; 0x3 already carries the beat's bits) in a NAND, then
the bit's OA21 or AO22
the tone select widened once for bits 5:0 with codes 0x3 and       -23.8 ps        6       2
0x7, one OA21 into the six data gates' select pin
the tone select widened with the configuration load:               +29.0 ps        5       1
NOR(select, load)
the same, two NORs of three loads each                             +28.3 ps        6       2
the same, the new select on the data gate's B2 or B1 pin           +26.5, +20.7    11, 6   1
(B3, the select's own pin, is the fastest)
the load's AND3 taken apart: select_n & (!a | NAND(b, c)),         +35.3 ps        8       3, one group
one inverter, one NAND and the group's OA21
=================================================================  ==============  ======  ====================

The code bits arrive last of all the parser's signals (about 1,000 ps after the clock at SS, with 105 to 128 ps
to spare before the change), so every gate behind them costs slack directly, and the first two trials put two or
three gates and a long wire behind them. The configuration registers' load holds the same condition earlier: it
is high exactly when the parser writes a configuration-good word into the FIFO, since both follow from the
CONFIG state, the beat, the word's acceptance and ``config_good``. It comes from an AND3 at 961 ps, whose inputs
arrive at 921, 616 and 917 ps; taken apart, the late inputs pass an inverter or a NAND and the OA21. The kept
circuit, for bits 5:0 only::

    select_n' = select_n & (!a | NAND(b, c))       a & b & c = the configuration load

Its last path at SS runs through the NAND (16.7 ps), the OA21 (41.9 ps) into the data gate's select pin, the
data gate (81.2 ps) and the entry's gate (35.6 ps).

The router and the other nets
-----------------------------

On the second trial the router moved two nets that the change did not touch (``_08142_`` and ``net3613``, a jog
on M2 and M3 next to the spare group) to make way, and the stage failed on them::

    FLOW ERROR: the router moved the wires of 2 unchanged nets: _08142_ net3613

``dont_touch`` on every other net and ``-first_nets`` on the changed ones did not stop it. The stage now turns the
wire of every net within 10 um of the change's pins (2,514 nets) into special wiring, shape for shape, for the
route, and puts each net's own wire back afterwards; the router leaves special wiring alone. Since then each
trial routed exactly its changed nets.

Result
------

From the stage's report (``eco2.changes.rpt``) on the ECO 1 top of commit 6249d70:

=======================================  =================================================================
Figure                                   ECO 2
=======================================  =================================================================
cells added, removed, moved, resized     0, 0, 0, 0 (fill and decap cells included)
spares used                              ``spare_g02_inv4`` (INVx4), ``spare_g02_nand0`` (NAND2x1),
                                         ``spare_g02_oa`` (OA21x2): one inverter, one NAND, one OR-AND
spares left                              221 of 224 at the top (group 2 keeps 13), all 256 of each tile
nets routed again                        8: the three new nets, the three load inputs ``_08427_``,
                                         ``_08458_``, ``_09747_``, the old select ``_09961_`` and group 2's
                                         tie net
masks whose wires or vias changed        M2, M3, M4, M5 and V1, V2, V3, V4 (M1 where V1 enters a pin)
masks unchanged                          V5, M6, V6, M7, V7, M8, V8, M9 and every base layer
setup at SS, hold at FF (flow)           +35.3 ps, +9.1 ps
=======================================  =================================================================

The goal on nets routed again is 10: three output nets, at most five input nets, the group's tie net and the
select net that gives up its six pins. The wires' layers per net::

    changed _08427_ M2 M3 V1 V2 -> M2 M3 M4 V1 V2 V3
    changed _08458_ M2 M3 V1 V2 -> M2 M3 M4 M5 V1 V2 V3 V4
    changed _09747_ M2 M3 V1 V2 -> M2 M3 M4 V1 V2 V3
    changed _09961_ M2 M3 M4 V1 V2 V3 -> M2 M3 M4 V1 V2 V3
    changed spare_g02_tie_lo M2 M3 M4 V1 V2 V3 -> M2 M3 V1 V2
    changed eco2_config_load_a_n  -> M2 M3 V1 V2
    changed eco2_config_load_bc_n  -> M2 M3 V1 V2
    changed eco2_tone_or_config_select_n  -> M2 M3 M4 V1 V2 V3

The first sign-off of the frozen table listed M1 among the unchanged layers and failed on it
(``layer/M1: 8 changes ... VIA12 new at 101.979 90.837``): a V1 via's lower shape lies on M1 where it enters a
cell pin. M1 left the list; equivalence with the reference netlist passed on the same layout
(``equiv 6 of 6``). No spare flop joined the tree, so the clock tree is kept with no exception.

Not checked here: the change's timing with crosstalk, and a fix that would need a spare flop (none was used).
