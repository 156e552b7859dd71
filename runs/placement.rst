Placement at 850 MHz
====================

The first placement of the full netlist (commit 9abbede, ``make place``) ran synthesis,
floorplan, power grid, scan swap, global placement with scan stitching, timing repair and
detailed placement at the slow corner, with ideal clocks and wires estimated from placement. The
outline came from the synthesized area: 14,071 um2 of cells and 55,279 um2 of SRAMs over a core
at 53% gives a die of 401.112 x 334.26 um (width to height 1.2).

An earlier run on the netlist of the first RTL draft (120,934 cells) ended at -56.8 ps after
detailed placement, and every failing endpoint was a ``scan_en`` to scan-enable path. The flow
constraints then timed ``scan_en`` against the 1.176 ns core period, which no mode asks for, since
sign-off holds it low in ``func`` and times it at 10 ns in ``shift``. Its setup is now bounded by
the shift budget (6 ns), and the two reset pins got a zero input delay, because the placer's timer
left the synchronizers' first stages unconstrained without one.

From ``build/flow/5_detail_place.log``::

    worst slack max 111.57
    tns max 0.00
    Design area 72605 um^2 55% utilization.
    cells by threshold: R 115413 L 2310 SL 1

========================  =====================  =====================
Figure                    draft netlist, old     commit 9abbede
                          flow constraints
========================  =====================  =====================
Setup WNS at SS           -56.8 ps               +111.6 ps
Setup TNS at SS           -162.6 ns              0
Cells after placement     153,320                117,724
Utilization after repair  57%                    55.6%
Scan chains               16 of 1,517-1,518      16 of 1,471-1,472
========================  =====================  =====================

The worst remaining paths are the lane's 256:1 select into ``pivot_bit`` (arrival 989 ps) and the
evaluator's support address, an adder chain of about 20 full adders from ``index`` (984 ps). Both
meet the clock with ideal clocks; the clock tree and extraction will take part of the margin.

Not checked in this run: hold, clock skew, routed parasitics and the 60 um reach from the pins to
the first stream registers. Global placement ended with a density overflow of 0.099, and the
density picture (``doc/images/kgen_placed.png``) shows the lane channels and the strip above the
bands full, while the third channel and the west strip stay light.
