Release run of release 2.1's layouts
====================================

A fresh clone of ``ca1d7d4`` beside the locked copy, with an empty ``build/``, ran
``make signoff THREADS=14 SIGNOFF_ARGS=--release``. It rebuilt the four levels from synthesis to GDS and signed off
the two lines side by side, with the lock and every recorded figure compared:

::

    SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pie_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pie_top_1250 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

Every level's record check passed (17 of 17 at each tile, 18 of 18 at each top), so the clean rebuild gave the
recorded figures. The 1.25 GHz top's faults check did not run: each of its 14 planted bugs stopped with
``the project could not be copied: [Errno 28] No space left on device``, because the machine's disk had filled
with earlier build folders while the sign-off copied the clone once for each bug. The record run of the same
layout passed that check (14 of 14, ``runs/33-tops-2.1.rst``). The space was freed, but the release run was
stopped during the project's checks and was not made again, so release 2.1 is not declared and no 2.1 hand-off set
was built. The project's checks passed on the same layouts in the working tree (24 passed, 0 failed).
