Routing demand at the grade top's shuffle centre
================================================

Release 1.4's grade top (``pie_top_1250``, kept layout of ``runs/21-grade-top.rst``) was measured at global route
before any change, to find why the strip between the bank columns sits at 103% of what detailed routing can fill.
``flow/pie_top/strip.tcl`` runs the route stage's first global route again from the clock tree's database, with the
same layers and adjustment, and writes the router's capacity and usage of every gcell of the centre column, its
routes and every net's pins. ``scripts/strip_demand.py`` reads them and classes each net by where its paths start
and end, through any depth of logic (``make strip-1250`` runs both on the current layout). The run repeats the
route stage's first route exactly: the same tightest area, ``(101.5, 158.5) (103.7, 160.7) um: 103%``. Use below is
the router's usage over its capacity, in tracks.

Supply and demand by layer
--------------------------

======================================  ======  ======  ======  ======  ======  ======
Area (strip x = 90.59 to 114.07 um)     M2 H    M3 V    M4 H    M5 V    M6 H    M7 V
======================================  ======  ======  ======  ======  ======  ======
whole stack, y 66.4 to 240.9 um         56.1%   66.5%   49.1%   67.7%   52.4%   74.2%
centre, y 144 to 170 um                 59.3%   85.8%   55.5%   86.8%   57.0%   91.4%
router's tightest area (4 x 4 gcells)   60.6%   97.2%   58.9%   97.9%   56.2%   100.0%
gap west (tile to bank, 4.32 um)        48.8%   86.6%   43.5%   84.0%   43.8%   89.2%
gap east                                49.5%   88.1%   46.1%   85.5%   48.9%   91.3%
======================================  ======  ======  ======  ======  ======  ======

The vertical layers in the strip, in bands of 10 um from the stack's south end (M3, M5 and M7 together)::

    66-76: 51%, 76-86: 51%, 86-96: 54%, 96-106: 62%, 106-116: 68%, 116-126: 74%, 126-136: 83%, 136-146: 85%,
    146-156: 87%, 156-166: 89%, 166-176: 84%, 176-186: 81%, 186-196: 80%, 196-206: 72%, 206-216: 63%,
    216-226: 52%, 226-236: 46%, 236-241: 43%

The vertical layers run out and the horizontal ones don't: M2 and M4, which the cells' pins reach, stay near 60%
even in the tightest gcells. Demand peaks at the stack's middle and falls to about half at its ends, and the centre
column beyond the stack (64 um at each end) is nearly empty (``runs/strip-1.4.png``: vertical layers by gcell, blue
at 50% or less, red at 100%, white over).

Nets across the middle
----------------------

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
all, in the strip                    842           818         153
all, over the bank columns too       902           891
===================================  ============  ==========  ======================

In the centre band (y 144 to 170 um) the vertical wire comes 66% from nets with pins in the band and 34% from nets
that pass through it. By class: bank read data 28%, write source words 26%, broadcast and column words 12%, other
sequencer logic 10%, result words 8%.

Cells and registers
-------------------

The 10 x 8 um around the tightest area holds 233 cells and 1,299 signal pins (16.2 per um2), 116 of them the read
selects' 7- and 8-input AND-OR cells (76 OA332, 25 OA331). The read data registers of banks 1 and 5 stand at
y = 163 to 165 um, beside their read pins in the lower 18.2 um of the bank (y = 154.7 to 172.9 um). The write selects
stand by their banks: median y = 188 um for banks 0, 1, 4 and 5 and 136 um for banks 2, 3, 6 and 7, and no write data
word into a bank crosses the middle. Each write source word has loads at both clusters, so it crosses once, as a
source that serves both halves must.

Diagnosis
---------

The three 8:1 read selects (broadcast, column and drain) meet all 512 read words at the middle, so the south half's
read words cross it, and the selects' own wiring fills the vertical tracks there, on top of about 900 nets that
cross the middle in any case (write sources, read words or half words, select outputs, results). The write side and
the controls are near their minimum: the 256 write source words must reach both halves, and the select controls are
31 nets. The scan enable's tree adds 6 nets and none in the tightest gcells. The plan's section Routing margin at
the shuffle's centre takes its fixes from these figures.
