ECO 1: the tone's configuration in the commit word
===================================================

The first change after release 1.0 puts the configuration that a committed tone ran with into its commit status
word: ``store_xh`` in bit 17, ``warm_start`` in bit 16 and ``iterations`` in bits 15:12 (the interface specification,
section Status words). It was made as a functional ECO on release 1.0's routed ``pie_top``. The tile, the release's
RTL, bench, model, constraints and layout scripts are unchanged, and ``make`` still builds release 1.0's databases:
the rebuilt top's final DEF has the same SHA-256 (290a08f15338...) as the one of the release run.

The change
----------

Each bank set keeps the iteration count and warm-start enable of its result from the cycle the tone finishes, as it
already kept the tone index and ``store_xh``. The sequencer hands them to the coefficient port with a drain command,
and the port keeps them with the tone until it posts the commit word. That is fifteen new flops (five a bank set and
five in the port), each group behind its own clock gate, whose enables are the existing "tone finished in this set"
and "command accepted" conditions. The status FIFO and the status register already held bits 27:12 as flops, which
release 1.0 kept at zero, so the new fields need no new storage there.

Size of the change, and the bounds
----------------------------------

The goals in ``signoff/pie_top_eco1.toml`` come from the RTL change, not from the layout:

==========================  =====  ==============================================================================
Figure                      Bound  Derivation
==========================  =====  ==============================================================================
``cells_added``             136    18 sequential cells (15 flops, 3 clock gates), and at most two cells (a
                                   multiplexer and an inverter) for each of the 59 new bits of logic: 6 bits in
                                   each of the status FIFO's 8 words (48), 6 bits of the status merge and 5 bits
                                   of the command multiplexer
``cells_removed``           48     the gates that held bits 17:12 of the 8 FIFO words at zero, one a bit
``cells_moved``             0      no release cell may move
``nets_rerouted``           500    the signal pins of the bounded cells: 15 flops with 5, 3 gates with 4, and
                                   59 bits with at most 7 (a multiplexer's 5 and an inverter's 2); every net that
                                   the router has to route again has a pin on an added cell
``bench_config_commits``    38     every tone that the new run ``config_change`` sends commits, and its commit
                                   word must match its own tone's configuration
==========================  =====  ==============================================================================

How the ECO is made
-------------------

``make eco-src`` copies the sources to ``build/eco/src`` and applies ``eco/eco1-rtl.patch`` and
``eco/eco1-bench.patch``. Synthesis of the patched RTL, with the release's script and libraries, gives the ECO's
reference netlist. The ECO stage then runs in ``build/flow/pie_top_eco1``:

1. ``eco1_scan`` walks the release's 37 chains on its final database, through the hold buffers on them, and records
   each chain's order and every register's and clock gate's master.
2. ``eco1_target`` gives the reference netlist those scan flops, chains and masters. Each new flop joins the chain
   of the register beside which it sits in the logic: the coefficient port's after ``u_coef_port.xh_q`` and each
   set's after ``u_sequencer.result_xh[set]``, all in chain 34. The new clock gates take ICGx2 LVT.
3. ``eco1`` reads release 1.0's final database, removes the fillers, locks every release cell and has the layout
   take on the target netlist with the layout tool's netlist update. Each new clock gate moves to the middle of its
   flops and is fed from the net that drives its leaf buffer. Fillers go back, the changed nets are routed, the
   layout is extracted and the ECO stage's repair (the release's ``eco_stage``) runs. The stage fails if a release
   cell moved, if a new flop's clock edge is over 45 ps or if a chain breaks.
4. The release's ``final`` stage, the GDS stream and the views follow.

The netlist update paired every register by name, found 120 register, block and port inputs with another
function, and built them from 59 gates of the new netlist; the solver proved 1,129 nets equal. Given the
synthesized netlist without scan, the same command had changed all 3,098 flops to plain ones and taken the chains
out, which is why the target netlist carries them.

Trials of the clock-gate hookup
-------------------------------

The first version left the new gates as the netlist update put them: the RTL wrapper's RVT x1 cell, hung on a
leaf net of the tree and placed beside its inputs. The gated flops were then clocked about 120 ps after their
neighbours and their clock pins saw a 235.8 ps edge at SS. The ECO stage's repair branch ran on that layout (commit
4489913), its first real work::

    routed: setup WNS 59.4 ps, hold WNS -83.8 ps, 0 slew, 0 capacitance, 0 fanout violations
    [INFO RSZ-0037] Found 3 long wires.
    [INFO RSZ-9972] Found 15 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 18 buffers in 15 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0132] Resized 1 instances.
    [INFO RSZ-0032] Inserted 153 hold buffers.
    eco: 273 nets changed and were routed again

The worst hold path ran from ``u_sequencer.result_xh[1]`` into the first new flop's scan input: launched at 303 ps
and captured at 485 ps behind the gate (slow corner, hold). After the repair the flow read hold +9.4 ps at FF and
+23.9 ps at SS and setup +77.0 ps, with 261 cells added, none moved, and 503 nets routed again. The 235.8 ps edge
stayed, since repair does not mend a clock net.

The second version (commit 5f2ea43) gave the gates ICGx2 LVT and fed each from the net that drives its leaf buffer,
so that the gate's delay stands in for the buffer's. Hold stayed at the release's +8.0 ps and the repair found
nothing to do, but the gates still sat beside their inputs, 35 to 50 um from their flops, and sign-off failed the
gated flops' clock edges: 70.75 ps at TT against its 60 ps, 100.5 ps at SS in the flow.

The final version (commit 7d492c1) moves each gate to the middle of its flops before routing. The new clock edges
are 32.2 to 43.5 ps at SS, within the tree's 45 ps.

Result
------

The ECO top's sign-off at commit 988741b (``signoff run signoff/pie_top_eco1.toml --record``, 18 minutes) gave
SIGNOFF PASS with 31 checks passed, antenna, rebuilt and record not applicable::

    PASS  frozen       10 of 10 items passed, 85 s
            note: placement: frozen.except allows 48 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 158 s
    figures: bench_tone_cycles=1024 bench_config_commits=38 ... setup_slack_ns=0.069452 hold_slack_ns=0.004323
    SIGNOFF PASS pie_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

=====================================  ====================  ====================  ==========
Figure (sign-off, unless named)        release 1.0 top       ECO 1 top             bound
=====================================  ====================  ====================  ==========
setup WNS at SS / FF                   +83.6 / +175.3 ps     +69.5 / +173.9 ps     0
hold WNS at SS / FF                    +22.2 / +8.4 ps       +22.2 / +4.3 ps       0
flow, final stage: setup SS / hold FF  +77.0 / +8.0 ps       +55.8 / +5.1 ps
cells added / removed                                        90 / 48               136 / 48
cells moved / resized                                        0 / 0                 0
nets routed again                                            294                   500
placed cells                           21,396                21,438
power at TT (estimate)                 112.9 mW              112.9 mW
IR drop, worst rail (sum with tile)    1.315% (1.678%)       1.315% (1.678%)       2% (3%)
SLVT share                             13.0%                 13.0%                 28%
longest new clock edge at SS (flow)                          43.5 ps               45 ps
=====================================  ====================  ====================  ==========

The worst setup path is a release path, from ``u_coef_port.xh_q`` through the drain's lane logic to the request
gate of bank 0 (+69.5 ps). ``xh_q`` now also drives bit 17 into the status FIFO's eight words, and its clock-to-Q
rose to 137.9 ps at SS in the flow; the path had +83.6 ps in release 1.0. The worst hold path is a release scan
path, from ``u_bank6.address_q[1]`` through its hold buffer to the scan input of ``u_sequencer.result_xh[1]``
(+4.3 ps at FF). That flop's leaf buffer is fed from the net that the three new gates now load, so it is clocked a
little later; the flow read +5.1 ps, above the ECO stage's 5 ps margin, so the repair branch reported::

    routed: setup WNS 55.8 ps, hold WNS 5.1 ps, 0 slew, 0 capacitance, 0 fanout violations
    eco: nothing to repair, the routed database is saved unchanged

The netlist update left the new gates' enables as synthesis built them; their gating checks are in the sign-off's
slack check, whose worst setup and hold are those above.

The equivalence checks compare the ECO's final netlist with the resynthesized patched RTL (``equiv``) and with the
patched RTL (``rtl``), both passed. The gate-level runs (24) passed on the reference and the final netlist. The
mutant draw on the patched RTL caught 28 of 30 and 16 of 20; its survivors are release 1.0's six (19, 25, 91, 99,
100, 108), and no drawn mutant lies in the new fields. The seven planted bugs of those fields (``eco/faults/``: a
stuck or swapped bit of each field, the configuration taken from the wrong register or at the wrong time, and a
gate enable without its set) each fail the bench, which the faults check holds.

The project's checks on the ECO top passed (``make signoff-scripts``, ECO lines)::

    PASS flat timing: worst setup 26.2 ps, worst hold 4.3 ps over 2 modes and 2 corners
    PASS IR drop sum: top 1.315% + tile 0.364% = 1.678% (limit 3%)
    PASS control outputs known, RTL of build/eco/src/rtl: no unknown at 399 clk and 177 fab_clk edges after reset
    PASS control outputs known, netlist build/flow/pie_top_eco1/synth/pie_top.v: no unknown at 399 clk and 177 fab_clk edges after reset
    PASS SLVT share build/flow/pie_top_eco1/final.v: 13.0% (2786 of 21438 cells), limit 28%
    PASS scan shift build/flow/pie_top_eco1/final.v: 37 chains, 4736 bits shifted through unchanged

The flat setup of 26.2 ps is the tile's own path on the flow's tile parasitics, because that tile sign-off report was
older than the rebuilt tile layout; with the tile's sign-off parasitics the release run reads it again (the release
1.1 record).

Scan
----

The fifteen new flops are in chain 34, which grows from 626 to 641 flops: the port's five follow
``u_coef_port.xh_q`` and each set's five follow ``u_sequencer.result_xh[set]``. The other chains keep their
lengths (625, 626, 626 and 595 at the top, 819 in each tile), and the scan shift check shifts every chain of the
ECO's final netlist: 37 chains, 4,736 bits with the tiles' stand-ins.

Picture
-------

``make eco1-picture`` marks the ECO's cells on the top (``runs/eco1-cells.png``): the fifteen flops in red, the
three clock gates in yellow and the 72 logic cells in green. The flops and gates lie in the central column beside
the third bank row from the north, next to the registers whose values they take, and the logic lies at the status
FIFO, south of the banks.

Skipped or unchecked
--------------------

- The new configuration registers have no reset, like the tone index they travel with; a commit word is posted only
  after a drain has loaded them, so no output shows their power-up value.
- A bug that takes the configuration at the wrong time is caught by ``config_change`` alone (and ``fab_reset`` for
  one of the two planted ones).
- The ECO's repair branch did real work only in the first trial; the final layout needs none, and the repair of a
  miss on the final hookup is therefore untried.
- Hold at FF fell from +8.4 to +4.3 ps; the ECO stage repairs only under its 5 ps margin on the flow's parasitics,
  which read +5.1 ps.
- The read command of a warm start loads the port's configuration registers too; every drain loads them again
  before its commit word (the design review, E5).
