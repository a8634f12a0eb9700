Warm tones over a range of one tone: X0 from the engine
=========================================================

With warm start on and a range of one tone, every tone took 1,444 core cycles from commit to commit at two
iterations, 1,572 with an X^H store, against the statement's 1,200. The sequencer held a warm tone's read until the
earlier tone of its index had been committed, and the column load and the start waited for that read, so each
tone waited for the one before it: its drain (about 130 cycles, 260 in X^H form), the commit, the next tone's read
(about 130) and its column load all ran between the last product of one tone and the first of the next. Ranges of
two and three tones hid the round trip behind the other set's tone, which is why the locked bench's workload and
warm runs never showed it.

The test came first. The timed phases of the core integration bench (``tests/unit/core``) were added at ``3ed53cf``
and failed on the RTL of ``8fcd35c``; phases 13 and 14 came with and after the fix:

=====================================================  =============  =============  =============  =============
Phase                                                  P = 2 before   P = 2 after    P = 1 before   P = 1 after
=====================================================  =============  =============  =============  =============
10, ten warm tones of one index, X store               1,444          1,043          2,464          2,063
10, the same, X^H store                                1,572          1,043          2,592          2,063
11, warm tones of one index, store format alternating  1,572          1,171          2,592          2,191
12, tones that arrive after the earlier one finished   pass           pass           pass           pass
13, fabric reset drops the receiving tone              not run        pass           not run        pass
14, a copy due during the other set's column load      not run        pass           not run        pass
limit (cycles a tone, neither stream stalled)          1,200          1,200          2,224          2,224
=====================================================  =============  =============  =============  =============

The P = 1 limit is the 2,048 cycles of products plus the fill that P = 2 is allowed (1,200 - 1,024). Phase 11's
figure is 1,043 plus the difference of the two tones' drains (128 cycles from an X to an X^H store).

Fix
---

The sequencer now takes X0 inside the engine whenever the latest earlier tone of the index is still there, and
reads the store only when none is (the plan, section Sequencer and ordering). When that tone is running, its last
product's result words also go to the warm tone's X bank and, a cycle later, through the shuffle's column route
into the tiles as the column load, so the tone starts two cycles after the last result word. When the result waits
to be drained, the column engine copies the result bank into the tone's X bank, giving way to drain reads of the
same bank. The taken matrix is the one the store would return after the commit: imaginary parts of -4 are raised to
-4 + 2^-13 when the earlier tone had ``store_xh`` set (both conjugations saturate), and X0 is read transposed when
exactly one of the two tones has ``store_xh`` set. The core bench checks every committed matrix bit for bit against
its model, which takes X0 from the store just before each commit (107 matrices at P = 2 and at P = 1, 0 errors,
CI on a clean clone of ``077fd10``), and the locked
bench passes all twelve runs (workload 1,024 cycles).

The top grows by 1,104 synthesized cells (11,942 to 13,046 at 1.125 GHz): the forward and copy word registers and
their selects. The tiles are unchanged, so both grades' tiles keep their layouts (``pie_tile`` ``e50918ea2e6c``,
``pie_tile_1250`` ``e5038f53f1b6``).

Layouts
-------

Both tops were laid out again from synthesis at both grades with the release's settings. The 1.125 GHz top
passed sign-off at once. The 1.25 GHz top failed sign-off's port window at SS: tapped one stage up, the coefficient
port's early registers came 41 to 51 ps before the registers' mean (limit 40 ps, ``write_valid_q`` at 51.3 ps,
129 of 283 port registers over), where release 2.1's first build of the same top had passed. A stage of that tree
is about 45 ps at SS. The tree stage now sizes each early buffer down (BUFx12f, BUFx8, BUFx6f) until its group's
mean comes within a window of the registers' mean in the tree's estimate, taps it one stage lower when no size
does, and otherwise keeps the least early choice. Only the 1.25 GHz top sets the window (the 1.125 GHz top's final
DEF is unchanged by the new code, ``d2cb0d986d81``). Four trials of the 1.25 GHz top, each measured by a sign-off
run of slack and clocks and the project's flat timing:

============================================  ===============  ===========  ============  ============
Trial (1.25 GHz top)                          Port window, SS  Setup, SS    Hold, FF      Flat setup
============================================  ===============  ===========  ============  ============
early buffers as the leaves, no window        51.3 ps, fail    not timed    not timed     not timed
window 22 ps, BUFx4 allowed                   36.7 ps          not timed    not timed     not timed
window 22 ps                                  30.8 ps          +30.0 ps     +7.5 ps       +28.5, fail
window 22 ps, setup repair margin 40 ps       30.1 ps          +27.3 ps     +8.4 ps       not run
window 28 ps                                  35.7 ps          +57.9 ps     +0.9 ps       hold -0.6
window 28 ps, ECO hold margin 12 ps (kept)    35.7 ps          +57.9 ps     +6.5 ps       +31.1 / +7.0
============================================  ===============  ===========  ============  ============

With the window at 22 ps most early buffers went a stage lower, the inputs drew hold buffers and ``coef_rd_valid``
kept only +30.0 ps at sign-off and +28.5 ps in flat timing, where the tiles' registers set a later mean. BUFx4
left 59 to 73 ps edges on the early clock nets and was dropped. At 28 ps six of the seven buffers stay on the upper
tap, and the inputs keep +57.9 ps. That layout missed hold at SS by 0.38 ps on ``scan_in[32]`` into bank 3's
address register, where sign-off read 6.6 ps less hold than the flow at FF, so the ECO stage keeps 12 ps (sign-off's
5 ps plus that gap, rounded up).

The 1.25 GHz top's ECO stage at placement seed 3 routed two short nets again, and the strip measure stopped on its
incremental route's tightest area (0% at the die's origin, outside the measured column); the measure now reports
such an area as 0% (``920fc3a``).

Sign-off and the project's checks
---------------------------------

The record runs of ``dbb4a3b`` (both tiles, the 1.125 GHz top) and ``077fd10`` (the 1.25 GHz top) renewed
``runs/signoff.csv``, and ``make signoff-scripts`` at ``054b8f7`` passed on the same layouts:

::

    SIGNOFF PASS pie_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS pie_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pie_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
    24 passed, 0 failed

=====================================  ===============================  ===============================
Top, release 2.1's tops -> these       1.125 GHz                        1.25 GHz
=====================================  ===============================  ===============================
setup / hold at sign-off               +78.8 / +6.0 -> +76.4 / +8.3 ps  +57.8 / +5.2 -> +57.9 / +6.5 ps
flat setup / hold                      +46.5 / +6.2 -> +46.5 / +6.5 ps  +31.1 / +5.9 -> +31.1 / +7.0 ps
synthesized cells                      11,942 -> 13,046                 12,065 -> 13,332
power with tiles at TT                 105.57 -> 105.74 mW              116.74 -> 117.07 mW
worst edge into or over tiles, SS      188.4 -> 149.8 ps                191.6 -> 150.3 ps
tightest route area, seeds 1 to 3      95 / 94 / 96% -> 93 / 95 / 94%   101 / 99 / 97% -> 94 / 94 / 96%
hold buffers (census)                  306 -> 404                       not counted
flow-to-sign-off hold gap, ECO margin  4.21 -> 3.89 ps, 10 ps           1.78 -> 6.55 ps, 12 ps
=====================================  ===============================  ===============================

The tightest areas are the worst of the first, incremental and fresh routes at each seed. The worst edges now lie
on other result nets (at ``_15811_/B1`` and ``_17010_/B1``), and the cause of the change was not traced. The
1.25 GHz top's SLVT share rose to 12.3% (limit 28%), from the setup repair on the coefficient inputs.
