Floorplan: routing gaps at the SRAM joints
==========================================

Every routed layout of commit 664e7fb kept 104 markers from the router's checker, all where the
matrix SRAMs meet. Sign-off routing failed on 16 of them on M4 (12 spacing, 4 shorts), two of
the shorts from VSS to a signal::

    fail shorts: 2 shorts: VSS to _025600_ on M4 at 146.508 130.284 um

This run moves the matrix tiles apart and routes the commit 9abbede netlist again, from the
floorplan to the GDS, in folders of its own.

Cause
-----

``fakeram7_256x256`` blocks M1 to M4 over its whole outline, and M4 must keep 0.072 um from metal
wider than 0.025 um, which such a blockage is. Its pins are on M4 at the facing edge, the lowest
(``rd_out[0]``) 0.048 to 0.072 um above its bottom edge. With the bands touching, a wire running
in to that pin lies 0.048 um from the band below, so the router reached it with a via from above
and its M4 landing met the macro's own VSS stripe, which starts 0.048 um in from the pin edge
(hence the short at x = 146.508 um, 0.060 um inside tile 3). Side by side, the backs of two lane
groups stood 14 nm apart (``u_band1_tile3`` ends at x = 179.698 um, ``u_band1_tile1`` starts at
179.712 um), which breaks metal and corner spacing between the two blockages on every layer.

Fix
---

``flow/floorplan.py`` now leaves a gap of ten M4 tracks (0.48 um) between stacked bands and keeps
the back-to-back tiles of neighbouring lane groups at least 0.072 um apart. Exact abutment was
not possible because the SRAM is 33.25 um wide, which is not a whole number of sites, and the
0.072 um gap comes out as 0.122 um on the site grid. The band stack still tops out at the keep-out
(y = 298.224 um), so band 0 moves down by 0.96 um, and tile 5 still ends 14 nm short of the east
core edge. The west tiles of lane groups 0 and 1 stay where they were and their east tiles move
west by two sites. The outline and utilization do not change:

=============================  ========================  ========================
Slot (um)                      Before                    After
=============================  ========================  ========================
Die                            401.112 x 334.260         401.112 x 334.260
Band 0, 1, 2 at y              46.224, 130.224, 214.224  45.264, 129.744, 214.224
Tiles 3 and 4 at x             146.448, 256.068          146.340, 255.960
Gap between groups             0.014                     0.122
Narrowest lane channel         43.12                     43.00
Starting utilization           0.5297                    0.5297
=============================  ========================  ========================

Results
-------

The router closes with no marker after the ECO and finish::

    route: 0 markers from the router's checker
    finish: 0 markers from the router's checker

===============================  ==================  ==================
Figure                           664e7fb             Gaps
===============================  ==================  ==================
Router markers                   104                 0
 of which Metal Spacing          68                  0
 of which Corner Spacing         32                  0
 of which Short (M4)             4                   0
Sign-off routing items failed    16                  0
Setup, slow, flow timer (ps)     +96.4               +125.4
Hold, fast, flow timer (ps)      +13.3               +13.0
ctrl_clk - core_clk, slow (ps)   +8.1                +13.4
ctrl_clk - core_clk, fast (ps)   +0.1                +8.4
SRAM clock lead, slow (ps)       45.8 to 85.0        48.8 to 75.8
Wire length, routed (um)         1,580,240           1,561,331
Cells without fill               124,410             124,095
===============================  ==================  ==================

Sign-off's routing check passed all 5 of its items and LVS all 7 (the SRAMs are black boxes
taken as their LEF pins, and asap7 has no LVS deck, so the GDS's wires were traced to the cells'
pins)::

    PASS  lvs          7 of 7 items passed, 364 s
    PASS  routing      5 of 5 items passed, 1424 s

The placed database read +100.3 ps against +111.6 ps before, and global routing had no overflow.
The routed ECO stage took out one of the twelve control-clock delay buffers and inserted 575
hold buffers.

The whole flow, from the floorplan script to the pictures, took 9.5 minutes on four threads: two
minutes to detailed placement, 4.6 minutes from the clock tree to the final DEF and 2.3 minutes
for the GDS merge.

Open
----

Sign-off's slack (36 of 36 items) and electrical (13 of 13) checks passed on this layout. Its
clocks check was stopped before it finished and is unchecked here.


The floorplan check (``scripts/check_floorplan.py``) still expects abutting bands and
back-to-back tiles, so it fails those two items on this layout::

    matrix       FAIL  bands abut, band 0 at the bottom
    matrix       FAIL  back-to-back tiles abut (gaps 0.122 0.122 um)

Its other 47 items pass. The check must accept the gaps before ``flow-check`` passes again.
