Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and each finding
below came with a failing case. The plan was changed for every one. A second set of cases (S1 to S4) came from a later
reading of the plan. Where the implementation then changed the architecture (A1 to A3), the change was worked through
the same cases. ECO 1, which puts the tone's configuration into the commit word for release 1.1, was reviewed the
same way on its RTL change and the interface specification (E1 to E5), and its rows name runs of the ECO's patched
bench. The plan's section Speed grade 1.25 GHz was reviewed in two rounds: R14 to R17 on the section as it was
first written, and G1 to G8 by one reviewer with only the requirements and the plan, hunting budget faults in the
section as the project wrote it. The second round ended after the grade's first tile layout (the release's flow
with the grade's constraints) and before any other layout of the grade. The plan's section Routing margin at the
shuffle's centre was reviewed the same way: R18 to R22 on the section's first form, and M1 to M8 by one reviewer
with only the requirements and the plan, on the section as the project wrote it from the measurement, before any
trial of a fix. The section's second form, after the first trials (the stack opened at its middle, placement
settings beside it), was reviewed again the same way (N1 to N6). The plan's section Release 2.0, the next base-layer
change that folds both ECOs into the RTL and opens the 1.125 GHz top's bank stack, was reviewed the same way before
any of its layouts (R23 to R27), and the plan's section Power recovery of the tile before the tile's first layout
(R28 to R33). The last column names the bench run
(``+test=NAME``) or flow run that covers each row, and its state.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One column-load word goes to all tiles with only a capture enable, and the tiles are one netlist. Tiles 2 and 3
       take the same half of word {row 0, pair 1}, and the diagonal of 2I - M differs per tile in the same cycle.
     - high
     - ``tile_index`` pins tied per instance. The tile derives its columns, its half of each word, the element and its
       diagonal from them.
     - every run checks every committed matrix; tie cells on ``tile_index`` in the top netlist
   * - R2
     - The last product's final row reaches the result bank about 20 cycles after its last operand. A drain that starts
       at the set swap reads a word before it is written, and a single-port bank sees a read and a write in one cycle.
     - high
     - The result path raises a last-write flag, and the drain and any load into that bank wait for it.
     - ``workload``, ``xh``; the bank-conflict assertion in the sequencer
   * - R3
     - With an X^H store and no warm start, 2I - G went through the transposed route and the tone ran from 2I - G^H.
     - medium
     - The transposed route is chosen by the form of X0, never by the format bit alone. 2I - G is always plain.
     - ``xh`` (warm start off and on)
   * - R4
     - At P = 1 an element owns two columns but had one buffer pair.
     - medium
     - One buffer pair per owned column. ``res_data`` stays 64 bits.
     - tile unit bench at P = 1 and 2; the core integration bench at P = 1 in CI (52 matrices against its model)
   * - R5
     - With a range of one or two tones, the warm-start read and the commit of the tone's previous result were
       unordered, so X0 depended on arbitration.
     - medium
     - X0 is the latest result of the tone in stream order: taken inside the engine while the earlier tone is there
       (forward or copy, see A3), otherwise read from the store after its commit (see S3).
     - ``warm`` (ranges of one, two and three tones)
   * - R6
     - After reset or a stream gap, product 1 started on column buffers that were never loaded.
     - high
     - The column load is a sequencer step of its own and product 1 waits for it.
     - ``iterations`` (gap longer than a tone, iteration count 1, dropped packet between tones), resets
   * - R7
     - A reset of one domain alone left the other side's FIFO pointers, so the core saw stale words and the parser lost
       framing for good.
     - high
     - Each reset is synchronized into both domains and clears both FIFOs and the parser. The ports stay not ready
       until both sides are out of reset. Packets carry a preamble and a fixed marker (see S4).
     - ``fab_reset``, ``core_reset``, ``reset_sweep`` (the fabric reset, the core reset and both together)
   * - R8
     - With ``coef_wr_ready`` held low, the next tone in the set overwrote the undrained result.
     - high
     - A tone starts only when its set's previous result has been committed.
     - ``stall``
   * - R9
     - A core reset in mid-transfer left the store holding read beats or owing write beats, so later transfers were
       shifted.
     - high
     - Request code 3 is abort. The port issues it first after every core reset.
     - ``core_reset``; the bench's store model rejects a short write
   * - R10
     - Conjugating -4 by a plain negate gives -4 again, an error of 8.0.
     - medium
     - Conjugation saturates, and the model has the same step.
     - ``xh`` (saturating tone written as X^H and read back as a warm start)
   * - R11
     - Tile port budgets counted from the tile's clock pin left the top short on ``res_data``, and a conjugation in
       the shuffle left the column route about 24 ps.
     - medium
     - Budgets count from the registers' mean clock arrival, the top's tree uses the tiles' insertion delay, and the
       conjugation is in the tile after its input register.
     - the clocks check at both levels; flat timing of every shuffle path at SS and FF (setup >= +140.4 ps,
       hold >= +60.0 ps)
   * - R12
     - Rounding, saturation, the transform and its saturation in one stage need about 770 ps of RVT logic.
     - medium
     - Two stages, LVT as the default flavour.
     - tile sign-off slack at the slow corner (+32.3 ps)
   * - R13
     - The banks have a typical view only, so a plain 5% derate fails the constraints check, and their 50 ps hold is
       not met by a flip-flop's clock-to-output at the fast corner.
     - medium
     - The constraints derate the banks by 10%, bank figures are estimates, and hold buffers sit beside the bank pins.
     - the top's sdc and slack checks; hold at FF +8.2 ps with about 2,300 hold buffers beside the bank pins
   * - S1
     - With warm start on and tones 5, 6, 5, a start rule of "drained or kept" let the second tone 5 start before the
       first result was written back, so a torn matrix was committed.
     - high
     - The start rule is "committed" only: a tone starts once its set's previous result has been committed. A result
       still in a bank is copied into the warm tone's X bank (A3), and no tone starts while a copy runs, so the bank
       that holds the copied result, the GX bank of the tone behind it, is not written before the copy has read it.
     - ``stall`` (tones 5, 6, 5 with ``coef_wr_ready`` held low)
   * - S2
     - After a core reset alone the configuration returned to a default while the stream went on, so a store in X^H
       form could be written in X form.
     - high
     - Either reset invalidates the configuration, and matrices are dropped with a status word until a configuration
       packet is accepted.
     - ``core_reset``, ``fab_reset``, ``framing``
   * - S3
     - Tones 5, 5 back to back: the second read could be issued before the first result's commit and return the older
       matrix, so the result depended on gaps in the stream.
     - medium
     - "Latest" is defined by stream order: X0 is the result of the latest earlier tone with the same index, taken
       inside the engine while that tone is there, including one still being computed (A3); otherwise the store is
       read after its commit.
     - ``warm`` (tones 5, 5 with and without a gap)
   * - S4
     - After a cut packet, a data beat could equal the marker and a valid type, so a payload was taken for a header.
     - high
     - Every packet starts with at least nine all-ones beats, and a header is accepted only right behind such a run. A
       unit-diagonal matrix can't hold such a run, and a configuration beat can't be all ones.
     - ``framing``, ``fab_reset``
   * - A1
     - The plan rewrote a warm start in X^H form into a plain bank for product 2, which needs an extra pass over a bank
       while the set is being loaded.
     - low
     - Product 2 reads the stored X^H transposed, one word a cycle, and the tile conjugates. No bank is written
       transposed.
     - ``xh``
   * - A2
     - The plan wrote the last product's results conjugate-transposed, pairing rows on ``res_data``, which made the
       result path depend on the store format.
     - low
     - Results are always written plainly, and the drain reads four words a beat to send X^H.
     - ``xh``
   * - A3
     - Taking X0 from a bank that still held the tone's result needed a second rule for when the result is in the
       other set, and was the root of S1.
     - low
     - The sequencer takes the latest earlier result of the tone in stream order, wherever it is: the forward writes
       the running tone's last-product results into the warm tone's X bank, and the copy reads an undrained result
       bank in either set. Both are bit-exact with what the store would return after the commit (an imaginary part
       of -4 raised to -4 + 2^-13 when the earlier tone had ``store_xh``, X0 read transposed when exactly one of the
       two has it). Otherwise X0 is read from the store after the commit.
     - ``warm``
   * - E1
     - No run finished a tone while a commit word waited in the port. A port that read the drained set's result
       registers when posting, not its own copy, passed every run, and would post tone 43's configuration (3, 0, 0)
       in tone 41's word (1, 1, 1) when the word waits behind a full status FIFO while tone 43 finishes in the same
       set.
     - medium
     - None in the design, which keeps its own copy. The bench now holds a commit word behind a full status FIFO
       while tones of both sets finish, and that port is a planted fault.
     - ``config_change``; fault ``config-at-post``
   * - E2
     - A result register gate enabled by any tone's finish, not its own set's, passed every run: a result waiting
       undrained behind a held commit word took the next finishing tone's configuration (tone 52 reported 1 iteration
       for its 3).
     - medium
     - None in the design. The bench now holds a result undrained behind a held commit request and a full status
       FIFO while the other set finishes, and the wider enable is a planted fault.
     - ``config_change``; fault ``result-gate-any-set``
   * - E3
     - The specification said that no status word is lost, but a fabric reset clears the words in the status FIFO,
       and a commit word enters it two core cycles after the store takes the commit. The FIFO takes no word from the
       fourth core edge after ``fab_rst_n`` falls, so the word of a commit taken at the first edge after the fall is
       lost. The matrix is committed and the word, now the only report of the tone's configuration, never appears.
     - medium
     - The specification now says so under Resets. It was so in release 1.0 too.
     - ``fab_reset``, ``reset_sweep`` (such a word is optional in the bench)
   * - E4
     - The plan listed clock gates on the column buffers, accumulators and bank registers only.
     - low
     - The plan names ECO 1's three gates on the configuration registers.
     - the ECO's sign-off (clocks, equiv)
   * - E5
     - A warm-start read command loads the port's configuration registers with the drain set's result, which no
       commit word of the read carries.
     - low
     - None: only drains post, and every drain loads them again before its commit.
     - ``warm``, ``config_change``
   * - R14
     - The levers were judged on setup at SS only. A 46 ps useful skew at SS delays the capture clock by about 25 ps
       at FF, and the short paths into the multiplier's registers (about +8 ps of hold) go to about -15 ps. SLVT and
       larger cells in the same logic shorten those paths too.
     - high
     - Every lever is judged on routed setup at SS and hold at FF together. Skew goes only to the registers that need
       it, capped by the FF hold of the shortest path into them, and its hold buffers are counted.
     - the grade's trial records give SS setup and FF hold at routed timing (``runs/20-grade-tile.rst``,
       ``runs/21-grade-top.rst``); the grade's sign-off at FF
   * - R15
     - Scaling the coefficient port to 65% gives the neighbour 520 ps, although the wire across the precoder data
       path does not shrink with the period. An early tap on the output registers would spend hold and port-skew room
       that the 520 ps budget may not need.
     - medium
     - No change to the budget, which the statement gives as 65% of the period. The integration notes state 520 ps
       and the port paths' slack. The port registers' taps are sized from routed figures.
     - the grade top's sign-off slack and port-skew checks; the port paths' slack in the integration notes
   * - R16
     - A third multiplier stage makes every ``res_data`` word a cycle later, while the top times its result writes and
       its last-write flag from the broadcast, so it would write stale words and could start a drain too early.
     - medium
     - A pipeline change carries a valid with the results or makes the top's result latency a parameter of the grade,
       checked equal to release 1.3 at the release value.
     - not built: no pipeline change was needed (``runs/20-grade-tile.rst``); the grade's bench on RTL and netlists
   * - R17
     - Scaling the whole of release 1.3's power with the frequency also scales leakage and the banks' standby power,
       so the baseline is too high and hides the grade's extra leakage.
     - low
     - The dynamic part is scaled and the static part kept apart.
     - the grade's power record against release 1.3's report (``runs/21-grade-top.rst``)
   * - G1
     - The shuffle paths' headroom at 800 ps came from release 1.0's +118 ps, which leaves 29 ps, under the +30 ps
       margin, and release 1.2 lost 30 ps of top setup when the edge guard on those nets went. A shuffle path that lost
       as much would be at -1 ps at 800 ps, and no lever reached it.
     - high
     - The grade's flat timing measures the shuffle paths. A fifth fetch stage in the shuffle, within the statement's
       five cycles, is their lever, under the rules of a pipeline change.
     - flat timing script on the grade's levels (``make signoff-scripts``, flat-timing-1250): shuffle reads
       +148.9 ps and writes +115.7 ps at SS (``runs/21-grade-top.rst``)
   * - G2
     - The coefficient port's 520 ps assumes a neighbour 58 ps faster. At 578 ps the inside is 222 ps, 195 ps at an
       output, which a 90 ps clock to output and 100 ps of wire leave at +5 ps.
     - medium
     - None to the budget, which is the statement's 65%. The integration notes give the port paths' slack at 520 ps,
       from which their slack at 578 ps follows.
     - the grade top's sign-off slack (inputs +44.5 ps, outputs +75.4 ps at 520 ps, so -13.5 and +17.4 ps at
       578 ps); the integration notes
   * - G3
     - The single-cycle accumulate had no slack figure: not being among the worst paths bounds it only by the tile's
       +42.9 ps, and a loop at +100 ps at 888.89 ps ends at +11 ps at 800 ps. Skew and a third stage do not act on it.
     - medium
     - The accumulate check reports the loop's slack at SS on every tile, with SLVT, sizing and a carry-save
       accumulator as its levers.
     - accumulate check on both tiles (``make signoff-scripts``): +83.3 ps at 888.89 ps, +53.1 ps at 800 ps
   * - G4
     - A third multiplier stage was said to add a cycle to every product. A product's last row reaches the other
       buffer about 7 cycles after its last entry and is read from step 15, so the tone grows by about one cycle.
     - low
     - The plan restates the cost, and the workload run measures the tone time.
     - not built; ``workload`` (``tone_cycles``) on the grade
   * - G5
     - The top's shortfall of "about 9 ps" at 800 ps holds only for one class of path: a core path at +53.4 ps ends
       at -35.5 ps and a coefficient port path at +22.5 ps.
     - low
     - The grade's first routed top gives its slack by path class.
     - ``runs/21-grade-top.rst``
   * - G6
     - The reason given for moving the coefficient inputs' early tap was inverted: an input register 30 ps early
       leaves 206 ps of the 236 ps at its pin, so an early input tap costs the pin's path.
     - low
     - Reworded: an early input tap takes from the pin's path what it gives the path behind the register.
     - the grade top's port budget and port skew checks
   * - G7
     - The two boundary rows charged the uncertainty differently: 480 + 276 + 27 + 17 = 800 on the inputs, but
       333 + 396 + 27 + 27 + 17 = 800 on the results, a 27 ps difference against 29 ps of shuffle headroom.
     - low
     - The plan says that each level charges the uncertainty on its own checks, so the budgets are pessimistic by up
       to 27 ps, and gives both rows. Flat timing, which charges it once, judges the shuffle paths.
     - flat timing script on the grade's levels
   * - G8
     - Useful skew inside the tile moves the mean clock arrival that the boundary budgets and the top's tree count
       from: 500 flops delayed by 46 ps move it by 7 ps.
     - low
     - The views are written after any skew, and flat timing judges the shuffle paths.
     - not built: the grade's tile uses no skew (``runs/20-grade-tile.rst``); flat timing
   * - R18
     - Per-row copies of a write-select control don't remove a crossing: a control with loads at y = 144 and 196 um
       keeps its input net across the middle, reaches all four rows and adds clock, scan enable and scan pins in the
       strip. The controls are a small share beside 256 write data nets with loads in every row.
     - high
     - Each candidate is judged by the count of nets crossing the middle after the change, with its added nets
       counted. Register copies come last.
     - the measurement's crossing counts by class, before and after each fix (``runs/23-strip-measure.rst``)
   * - R19
     - The floorplan lever isn't free: the outline and pins are release 1.3's, and moving the 4.32 um bank gap narrows
       the strip or crowds the gap in which each tile's pins climb from M4 to M6.
     - high
     - The die width is not a lever. The gap's use is counted whenever the bank gap or the scan enable's buffers move.
     - floorplan check; the gap's figures in every run's strip measure
   * - R20
     - A hold correction where the flow sets wire values, extracts and reads libraries changes release 1.3's
       parasitics, repairs and final DEFs. The ECO margin also rests on a gap measured over all endpoints within 15 ps.
     - high
     - The correction goes into the grade's own files, release 1.3's final DEFs are compared byte for byte, and the
       ECO margin is derived again.
     - byte comparison of release 1.3's final DEFs; the hold agreement record
   * - R21
     - The targets judged only the route stage's routes, but the delivered top is the ECO stage's output, which pads
       hold at bank inputs inside the tight area and routes again.
     - medium
     - Zero overflow and under 100% also hold for the ECO stage's incremental route at each of the three seeds.
     - the three seeds' records with the ECO stage's route
   * - R22
     - A first select level at each bank row puts most of the middle rows' selects inside the tight area, since their
       read pins lie there, and the broadcast and column words' last level stays at the centre in any case.
     - medium
     - The tree is judged from the banks' pin map with a count at y = 165 um, and the north rows' orientation stands
       beside it as a floorplan lever.
     - the strip measure's count at y = 165 um for each variant
   * - M1
     - The tree barely cuts crossings: about 784 nets at y = 153.5 um (-7%), and at y = 165 um the north half words
       replace the north read words, plus the drain's, so the count can rise. The relief at the tightest gcells is not
       shown by the crossing counts.
     - high
     - The plan gives both counts honestly, places the drain's 2:1 by the north half (the median of its pins), and
       judges the tree by the vertical layers' use in the tightest area at the first global route.
     - the strip measure of each trial (``runs/25-strip-fixes.rst``): the tree alone 842 to 777 nets across the
       middle, 103% to 99 to 100%
   * - M2
     - Flipping row 1 brings its write selects, request registers and their hold buffers (several hundred cells) into
       y = 154.7 to 178.5 um, next to row 2's write side, which may add as much local demand as the read side frees.
     - high
     - The tree runs alone and with the flip, at the same seed, at bins of 0.45 and 0.60. The flip stays only if the
       tightest area falls with it.
     - trials tA45, tA60, tB45 and tB60 (``runs/25-strip-fixes.rst``): the flip gave 100% against 99 to 100% and
       was dropped
   * - M3
     - One run with both fixes can't show which fix acts, or that the flip costs less than it frees.
     - medium
     - As M2: four runs, each recorded.
     - the trials' table in ``runs/25-strip-fixes.rst``, with a run without the tree (tNT45)
   * - M4
     - The timing claims named the wrong endpoint and said that paths into the tiles were unchanged, although the read
       paths are the paths into the tiles. Row 1's words travel up to 50 um more, and the half words need repeaters.
     - medium
     - The plan gives the expected slack by path class (into the tiles about +45 to +65 ps, flat reads about +100
       ps) and reads the drain and result paths from the first routed run.
     - the grade's sign-off by path class, flat timing, the edge check, sign-off hold at the bank inputs
   * - M5
     - If the select lines were one-hot, a 2:1 on bank bit 1 would differ from the 8-way OR with two lines set, and
       an equivalence proof against the unpatched RTL would fail.
     - medium
     - The selects are 3-bit binary codes (``broadcast_select``, ``column_select``, ``drain_select``), so the tree is
       the same Boolean function; the plan says so.
     - equivalence of the grade's netlist to release 1.4's grade RTL, seen failing on a wrong bit choice
   * - M6
     - The floorplan text and the floorplan check hold every bank at MY or R0, and the grid and spare grid over the
       flipped banks are not re-derived.
     - low
     - The plan named the flipped orientations and the grid's checks; the flip was dropped after its trials, so
       every bank keeps release 1.3's orientation.
     - floorplan check (``make check-floorplan-1250``, orientation and the stack); sign-off's grid, IR and supply
       checks
   * - M7
     - "Scan chains stay" is too strong: chains are stitched by placement, so their order and the hold on scan paths
       change when about 280 flops move.
     - low
     - The plan says that the chains keep their flops and may change order.
     - scan shift check on the grade top (37 chains shifted); sign-off hold at FF (+6.9 ps)
   * - M8
     - The 4.32 um gap has no target although demand pushed out of the strip may spill into it, and trying the fixes
       on release 1.3's top reads as a change to its levels.
     - low
     - The gap's use is given for every run (no target: it routes with no edge over capacity today). The release 1.3
       trial is a separate build that changes none of its levels.
     - the strip measure's gap figures; the trial's record
   * - N1
     - The reason for opening the stack didn't follow from the figures: the crossing still passes the strip beside the
       inner bank rows (the necks at y = 132.4 and 174.9 um), so the peak at the middle must be the selects' own
       wiring, which could form again at a neck.
     - high
     - The plan gives the cause as the selects' wiring on top of the crossing, and the strip measure is read at the
       necks too.
     - the strip measure's bands and tightest area at each seed (``runs/25-strip-fixes.rst``)
   * - N2
     - The timing estimate used too low a wire delay: 40 um more at the plan's own 39 ps for 50 um is about 36 ps,
       which takes the paths into the tiles to about +30 ps. The result writes lengthen too.
     - high
     - The plan budgets with its own figure, reads every class from the first routed run, and makes the opening
       smaller first if the paths into the tiles fall under +30 ps.
     - the grade top's sign-off by path class
   * - N3
     - The placement settings beside the fixes had no figure behind them and read as a sweep.
     - medium
     - The plan gives the runs that chose them: release settings 100% and 99%, estimate 0.75 with bins 0.45 at 95
       to 99% over three seeds, with bins 0.60 one edge over.
     - the trials and seed runs in ``runs/25-strip-fixes.rst``
   * - N4
     - The coefficient port's drain path and the port registers' clock taps change with the new tree and the moved
       banks, and the port class was the tight one at 578 ps.
     - medium
     - The port's slack at 520 and 578 ps and the taps within the port skew window are read on the opened layout.
     - the grade top's sign-off (port budgets, port skew); the integration notes
   * - N5
     - The banks' hold at FF was left to sign-off, although the ECO margin had been derived on the old layout.
     - medium
     - The flow's hold is compared with sign-off's again on the opened layout before the margin is final.
     - ``make hold-agreement-1250`` on the opened layout (``runs/24-hold-agreement.rst``)
   * - N6
     - Nothing held the grade's bank rows, so a changed opening would pass the floorplan check.
     - low
     - The floorplan check holds the rows bank_spacing apart, the opening and the stack's centring.
     - ``make check-floorplan-1250``, seen failing on the layout without the opening
   * - R23
     - The 1.125 GHz top's routing target rested on one trial at one seed (98% at global route, without ECO 1's cells
       and no ECO stage), while the grade's seeds spread by 3 to 4 points, so a seed like the grade's seed 2 could put
       this top at 101 to 102%, and no lever beyond the placer settings was named.
     - high
     - The folded top is built at seeds 1 to 3 through global route before anything else is decided, and a seed at
       100% or more brings the north bank rows turned over with the stack open.
     - ``make seeds-grt`` and ``make seeds`` (``runs/28-top-seeds.rst``): 96%, 95% and 97% in the first and
       incremental routes, no edge over; the lever was not needed
   * - R24
     - A reset of the configuration registers hung on the core reset that follows either pin reset would clear them
       when ``fab_rst_n`` alone is pulled during a drain, so the draining tone would commit with iterations 0
       (0x10000005 for 0x10013005), and a proof with both resets held inactive would pass it.
     - medium
     - A reset there is ``rst_n`` alone, proved with ``rst_n`` inactive and ``fab_rst_n`` free, with a bench case that
       pulls ``fab_rst_n`` during a drain.
     - not built: release 2.0 gives the registers no reset, so the fold stays exact (``make equiv-fold``,
       ``runs/27-fold.rst``); the registers stay unreset, as listed in the open items
   * - R25
     - The ECO stage's router line counts only the nets that it routes again (0 to 4% on the grade's seeds), so a
       layout at 101% after the ECO would pass a target read from it.
     - low
     - After the ECO stage the whole layout is routed globally afresh from the stage's saved database, and that
       figure stays under 100% with no edge over.
     - the strip measure's ``eco_fresh`` route at each seed of the 1.125 GHz top (``runs/28-top-seeds.rst``)
   * - R26
     - The hazard named only the outer banks' reads and the port, but every bank moves 20.25 um, a middle row's read
       word travels up to about 40 um more (about 36 ps at SS), and the south half's drain words travel further to
       the port in the north.
     - low
     - Slack is read by path class on the first routed run at both grades: reads into the tiles and result writes
       by bank row, the drain from each half, and the coefficient port at its budgets.
     - ``make path-classes`` and ``make path-classes-1250`` (``runs/29-path-classes.rst``)
   * - R27
     - The tile's trigger for a change, a flow-to-sign-off hold gap over 1 ps, is already met by release 1.3's tile
       (1.12 ps over 3,567 endpoints within 15 ps), which contradicts a byte-for-byte rebuild; the 1 ps figure is the
       banks' agreement target, and the tile's 9 ps margin covers 4 ps.
     - low
     - A tile changes only where a figure misses a limit or margin, or where its gap exceeds what its routed-wire ECO
       margin covers.
     - byte comparison of both tiles' final DEFs with release 1.5's (equal, ``runs/27-fold.rst``)
   * - R28
     - The plan counted every ungated flop as busy. In the workload the rounding and result registers and the row
       tags take new data once in 16 cycles, ``bc_data`` every other cycle and ``col_data`` in at most 128 cycles of
       1,024, about 320 flops, and a measurement of the existing gates' duty alone could not show that cost.
     - high
     - The measurement gives the data-change rate of every register group, and a lever gates the post-accumulate
       registers and the column-load pin registers where the rate is well below one, with an enable from a pin
       timed at its gate.
     - the baseline's rates by register group and the before-and-after table of each lever (``runs/32-tile-power.rst``)
   * - R29
     - The 185 ps edge target had no mechanism: the result outputs start at registers with about 300 ps of slack, the
       tile put no edge limit on them, and size recovery downsizes exactly such paths.
     - high
     - The tile's constraints load ``res_data`` with the worst routed result net over release 2.0's tops at three
       seeds and limit the pins' edge to 185 ps less that net's degradation; the edge is measured at every sink on
       both rebuilt tops.
     - the derivation (the plan, section Power recovery of the tile) and the project's edge check on both tops at the
       release (``runs/34-release-2.1.rst``)
   * - R30
     - A comparison with release 2.0's activity would give new registers and buffers default activity, and the tile's
       output loads change between baseline and result, so a saving could be reported that isn't real.
     - medium
     - The baseline and the result are sign-off's power, which simulates the workload on each final netlist, and the
       new loads' share is stated beside the result.
     - sign-off's power at both grades on release 2.0's tiles and the new tiles (``runs/32-tile-power.rst``)
   * - R31
     - The listed groups summed to 7.25 mW against 7.21 mW, so a fixed 6.48 mW and 10% of the re-measured baseline
       could disagree.
     - low
     - Leakage is inside the groups, and the target is 90% of the re-measured baseline.
     - the baseline record, which sums to sign-off's 7.2055 and 7.9056 mW (``runs/32-tile-power.rst``)
   * - R32
     - One bank figure of 49.6 mW left 12.8 mW for the 1.25 GHz top's own cells.
     - low
     - The banks are stated as about 50 mW at 1.125 GHz and 55 mW at 1.25 GHz.
     - none needed (text)
   * - R33
     - The tops' seeds were to stop at global route, while the routing targets also cover the incremental routes and
       the whole layout after the ECO stage, and the rebalanced top tree runs down the centre strip.
     - low
     - Both tops are measured at three seeds through the ECO stage.
     - ``make strip``, ``make seeds``, ``make strip-1250`` and ``make seeds-1250`` (``runs/33-tops-2.1.rst``)
