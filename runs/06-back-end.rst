Clock trees, routing and the top's grid
=======================================

Both levels were taken from placement to GDS. These runs changed the flow.

Ideal clocks after the tree. The stages after the tile's clock tree loaded the database without marking the tree as
built, so global routing timed ideal clocks and read +52.8 ps. Every stage after the tree now sets it, and the real
figure at global route was +32.5 ps.

Ports without a buffer. The tile's first sign-off found six ports that met logic directly (``col_valid``,
``ctl_valid`` and ``scan_out[3:0]``), the unread ``ctl_pass`` (used at P = 1 only) and no port budgets for the shift
mode. Both levels now buffer their ports after placement, ``ctl_pass`` is listed as an allowed unread input with its
reason, and the shift mode has port entries. Setup went from +43.4 to +25.7 ps with the port buffers, and the
electrical, structure and constraints checks passed.

Bank clocks. Hanging each bank's clock pin on the nearest leaf of the register tree first put some banks behind a
gated leaf, which is wrong. On the nearest ungated leaf the bank clocks arrived at 385 to 430 ps against a register
mean of 330 ps and hold repair needed 3,952 buffers. Each bank now has its own buffer beside its clock pin, fed from
that leaf's input net. The bank clocks land within about 10 ps of the register mean, and hold repair needed about
2,000 buffers at the tree stage and 2,300 in all.

Tile balance. The tree builder counted the tiles' insertion delay at a sharper clock edge than the 62 ps slew at the
tile pins, and left the tile registers 31 ps behind the top's. The tree stage now adds delay buffers on the branch of
the top's own registers until the lag is under 10 ps: 14.8 ps became -1.0 ps with one buffer, at a cost of 5 to 9 ps
of setup.

Global-route overflow. The routing stage's own global route ended with one overflowed track. It now starts from the
guides of the global-route stage, which had none, and the top routes with zero overflow.

Grid vias. The top's first DRC run had 252 M6.W.2 and 48 V7.M7.EN.1 markers, all in the power grid's stacked vias
from M5 to M8, where a via array of 21 rows on M7 sat over one of 20 rows on M6. Limiting those connections to six
rows cleared every marker, and IR drop stayed at 1.31%.

=====================  ===============  ===============
Figure                 tile (routed)    top (routed)
=====================  ===============  ===============
setup WNS, slow        +25.7 ps         +75.2 ps
hold WNS, fast         +6.0 ps          +8.3 ps
placed cells           17,922           22,517
utilization            67%              74% with macros
clock latency (SS)     179 ps           344 ps
overflow               0                0
router violations      0                0
=====================  ===============  ===============

The global route of the top adds about 4,300 buffers for long wires over the tiles. They pass every check, and their
number was not looked into further.
