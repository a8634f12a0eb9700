The fold: both ECOs and the read-select tree in the base RTL
=============================================================

Release 2.0 is the block's next base-layer version. The RTL, model, vectors, unit benches and design descriptions
take ECO 1's and ECO 2's patches, and ``rtl/pie_shuffle.sv`` takes the read-select tree that release 1.5 applied to
the 1.25 GHz top alone, so both grades build from one ``rtl/`` again. The testbench and its README are the locked
copies, which are release 1.5's ECO 2 bench. No other function changes, and the configuration registers keep no
reset (the design review, R24).

Sources
-------

After the patches, every file under ``rtl/``, ``model/``, ``tb/`` (but the pending list), ``tests/cases/``,
``tests/unit/`` and ``designs/pie_top.json`` compares byte for byte with release 1.5's 1.25 GHz top sources as its
Makefile built them (release 1.3's sources with both ECO patches and the tree patch). ``signoff lock`` passes.

Equivalence
-----------

``make equiv-fold`` unpacks release 1.5's commit (``41f658d``), applies its ``eco1-rtl``, ``eco2-rtl`` and tree
patches there, compares the sources file by file with ``rtl/``, and proves both tops' synthesized netlists equal to
those sources (the tiles as black boxes and the banks as macros compared at their pins, ``scan_en`` at 0, both
clocks, both resets free)::

    release 1.5's 1.25 GHz top sources and rtl/ are equal, file by file
    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at
      constants: scan_en=0; ... boxes, compared at their pins alone: 16          (pie_top, 888.89 ps netlist)
    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 16    (pie_top_1250, 800 ps netlist)

Seen failing: with bits 4 and 5 of the configuration-good word swapped in a copy of release 1.5's sources, the file
comparison stops on ``rtl/pie_packet.sv`` (line 198), and the proof of the 1.125 GHz netlist against that copy ends
``INCONCLUSIVE (exit 2)``, which fails the target.

The 1.25 GHz top's synthesized netlist from ``rtl/`` is byte for byte release 1.5's, and its final DEF too
(``7ca040812e24``), so the grade's top is release 1.5's layout. Both tiles' final DEFs equal release 1.5's
(``pie_tile`` ``a7017ba8794b``, ``pie_tile_1250`` ``3460e60cd248``), so no tile changes (R27).

Bench, coverage and mutants
---------------------------

``signoff run signoff/pie_top.toml --only lock,design,bench,coverage,mutants`` on the folded RTL (15 minutes at four
threads)::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_tone_cycles=1024 bench_config_words=72 bench_config_commits=38

The draw's survivors are 19, 25, 91, 99, 100 and 108, the same six as before the fold and at the same lines
(``pie_element`` load select, ``pie_sequencer`` read block, ``pie_schedule`` write bank, the estimate FIFO's read
hold). The fold brings no new survivor, and the six are still listed as open.

Planted bugs
------------

The ECO levels' 14 planted bugs move to ``tests/faults/`` with the same hunks on ``rtl/`` and are faults of both tops.
Each was planted in a copy and the locked bench run as ``tests/run_bench.sh`` runs it, in both simulators; the clean
copy passed all 12 runs in both.

=================================  =======================================================================
Bug                                Bench runs that fail
=================================  =======================================================================
config-at-post                     config_change
config-every-cycle                 config_change, fab_reset
config-from-tone                   config_change
result-gate-any-set                config_change
iterations-bit0-high               all 12 (11 in the four-state simulator, whose random seed 3 differs)
warm-xh-swapped                    all but workload and framing
xh-stuck-low                       all but workload and core_reset
fields-at-bit-12                   all 12
fields-from-config-in-force        all 12
fields-from-last-tone              all 12
fields-iterations-bit0-high        all 12
fields-below-eight                 model, config_words, config_change
fields-on-bad-word                 model, config_words, config_change, framing
fields-warm-xh-swapped             all but workload and framing
=================================  =======================================================================

Four bugs rest on the ``config_change`` run alone (three) or with ``fab_reset`` (one), so that run carries them.

What was not run
----------------

No reset was added to the configuration registers, so R24's proof with ``rst_n`` inactive and its bench case were
not needed and were not written. The sequencer's registers take a result's configuration when the tone finishes, and
the coefficient port's when its drain command is accepted, each before the commit word that carries it.
