Release run of release 2.1
==========================

A fresh clone of ``054b8f7`` beside the locked copy, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=14 SIGNOFF_ARGS=--release``. It rebuilt the four levels from synthesis to GDS and signed off
the two lines side by side, with the lock and every recorded figure compared:

::

    SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pie_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pie_top_1250: 31 passed; not applicable: frozen, antenna, rebuilt

Every level's record check passed (17 of 17 at each tile, 18 of 18 at each top), and both tops caught all 14 planted
bugs. The final DEFs of the clean rebuild equal those of the record runs byte for byte (``pie_tile``
``e50918ea2e6c``, ``pie_tile_1250`` ``e5038f53f1b6``, ``pie_top`` ``d2cb0d986d81``, ``pie_top_1250``
``55ea94541267``), so the record runs' figures in the README and the release history are those of the release.
The run then made the project's checks on both grades (``make signoff-scripts``, 24 passed, 0 failed), and
``make handoff THREADS=8`` in the same clone built both hand-off sets, each labelled release 2.1 at commit ``054b8f7``
(clean). Their read-back of the stand-alone SDCs gives the integration notes' figures:

::

    pie_tile func 41.4 9.0      (1.25 GHz: 25.1 9.1)
    pie_top func 77.4 8.6       (1.25 GHz: 58.1 5.9)

The sign-off lines took about 50 minutes after the 10-minute rebuild, and the project's checks about 15 minutes.

