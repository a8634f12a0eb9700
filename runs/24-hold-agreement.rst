Hold agreement at the grade top's banks
=======================================

On release 1.4's grade top, sign-off read hold at FF at the banks' data inputs 4.2 ps below the flow's final
figure, more than the 3.24 ps that the release's routed-repair margin of 9 ps allows for, so the grade's ECO stage
kept 11 ps (``runs/21-grade-top.rst``). This record finds the cause on that layout, corrects the flow in the
grade's own files, and derives the margin again.

Cause
-----

On the kept layout's final database, at FF, at the worst bank input (``u_bank5.u_macro/wd_in[56]``, sign-off
+6.96 ps), the gap splits as follows. Each row changes one thing and times the same netlist.

===========================================================  =================  ===================
Run                                                          Hold               Step
===========================================================  =================  ===================
layout tool, the flow's own parasitics (as the flow runs)    +11.26 ps
layout tool, sign-off's parasitics (``parasitics/FF.spef``)  +7.50 ps           parasitics -3.77 ps
OpenROAD's timer, the flow's / sign-off's parasitics         +10.73 / +6.96 ps  parasitics -3.77 ps
layout tool against OpenROAD's timer, same parasitics        +7.50 / +6.96 ps   timer -0.53 ps
the bank's view and derate: three corners or fast alone      +7.50 / +7.50 ps   0
===========================================================  =================  ===================

The parasitics carry the gap. With the same extraction rules, the layout tool's extraction reads M7 about 7% lighter
and M2 to M6 5 to 20% heavier than OpenROAD's extractor, which sign-off uses (a fit of capacitance per layer over
the routed nets). The capture clock into bank 5 runs about 88 um on M7 and the data nets on M2 to M5, so the flow
saw the clock late by less and the data early by less: 2.55 ps of the gap comes from the clock nets' parasitics and
1.22 ps from the data nets'. Via resistance moves it by 0.21 ps at most. The bank's 10% derate reaches the renamed
fast copy of its view (clock to read data 196.2 ps = 0.9 x 218 ps), and the check at ``wd_in`` is the view's fixed
hold time, so the library adds nothing. The remaining 0.53 ps is the layout tool's own timing of the bank's clock
buffer into the macro's 25 fF clock pin, which no setting of the grade reaches. None of the layout tool's extraction
options brought its figure under +10.69 ps.

Correction
----------

The grade top's routed stages now take their parasitics from OpenROAD's extractor, as sign-off does
(``flow/pie_top_1250/extraction.tcl`` redefines the flow's ``extract_wires`` for the grade only, and
``flow/pie_top_1250/openrcx.tcl`` runs the extraction on the stage's DEF with the platform's via resistances). The
layout tool still extracts first, for its check of opens and shorts. Release 1.3's levels never read these files,
and their four final DEFs rebuild byte for byte (pie_tile ``a7017ba8794b``, pie_top ``f74c091151a3``,
pie_top_eco1 ``26a32b9964a3``, pie_top_eco2 ``0988c8e06e0a``, the first 12 digits of each SHA-256).

On the kept layout the corrected final stage wrote the same final DEF and a SPEF equal to sign-off's but for its
date line. Every one of the 512 bank data inputs then came within -0.58 to +0.04 ps of sign-off (before: -4.78 to
+2.21 ps), and the fast corner's worst hold read +7.5 ps against sign-off's +7.0.

Margin
------

``make hold-agreement-1250`` times the final database with the layout tool (``flow/pie_top/holdlist.tcl``), lists
every endpoint within 30 ps at FF, and compares it with the grade top's sign-off run on the same layout
(``scripts/hold_agreement.py``). It fails where a bank data input differs by more than 1 ps, or where the gap asks
for a larger margin than the ECO stage keeps. The margin is 5 ps (sign-off's goal) plus the worst gap over all
endpoints within 15 ps of slack, rounded up, as the release's 9 ps was derived.

==============================================  ==================  ===================  =========
Layout                                          Worst gap, 15 ps    Bank data inputs     Margin
==============================================  ==================  ===================  =========
release 1.4's grade top (corrected flow)        -0.60 ps            -0.58 to +0.04 ps    6 ps
opened stack, first routed layout (ECO at 6)    -1.10 ps (scan in)  -0.05 to +0.03 ps    7 ps
==============================================  ==================  ===================  =========

On the first routed layout of the opened stack the ECO at 6 ps had nothing to repair (routed hold +6.2 ps in the
flow), and sign-off then read +5.06 ps at ``u_packet.u_status_fifo.memory[7][26]`` (scan in), with the worst gap
-1.10 ps at ``u_bank3.data_q[46]`` (scan in, flow +7.95, sign-off +6.85). That run was stopped once the figure was
known. The ECO stage now keeps 7 ps (``flow/pie_top_1250/eco.tcl``); the release 1.4 figure of 11 ps is gone.

The check was seen to fail on bad inputs: a missing file, an unparsed line, an empty file, and a flow list cut
short, each with exit 2; and on release 1.4's layout with the flow's old parasitics (bank input gap -4.78 ps,
exit 1).
