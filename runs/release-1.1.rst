Release run release-1.1: both versions from one clean build
===========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` ran on a fresh clone of commit 2b1b797
with an empty home folder. It built the frozen design to GDS and hand-off views, ran its sign-off
with ``--release``, the project's checks on its layout, then built the release 1.1 zeroization ECO
on that routed database to GDS and views, ran the ECO's sign-off with ``--release`` and the
project's checks on the ECO layout. It took 3 hours 27 minutes (05:25 to 08:53), while three DRC
draws of the ECO layout shared the machine. ``make`` ended with exit status 0::

    SIGNOFF PASS kgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, and the record check compared each run's main figures with
``runs/signoff.csv`` (20 of 20 for ``kgen``, written by run signoff-4; 23 of 23 for ``kgen_eco``,
written by run eco-record-1.1). An earlier start of the same command on commit 32cd351 was stopped
by hand during the frozen sign-off run, with every check so far passing, when the bench case that
catches the last ECO mutant was ready; it gave no verdict.

The frozen DEF and netlist are byte-identical to those of runs signoff-4 and release-1. The ECO's
DEF and netlist are byte-identical to those of run eco-1.1, on which run eco-record-1.1 and the DRC
draws of run drc-eco-draws judged the layout; its GDS differs from that run's only in the date
fields of the library and structure headers.

Figures
-------

==================================  ===================  ===================
Figure (sign-off command)           ``kgen``             ``kgen_eco``
==================================  ===================  ===================
Setup slack, func, SS               +131.4 ps            +97.2 ps
Hold slack, FF (both modes)         +12.8 ps             +10.1 ps
Clock-pin slew, TT                  38.2 ps              38.5 ps
Port skew, clock skew               23.3 ps, 48.9 ps     17.2 ps, 44.2 ps
Static drop, worst rail             1.77 %               1.78 %
Power (workload, TT)                202.1 mW             202.7 mW (key only)
Synthesized cells, registers        91,550, 23,551       94,160, 23,750
Placed cells, cell area             111,971, 17,673 um2  115,153, 18,026 um2
Wire length, vias                   1,561,678 um,        1,660,600 um,
                                    1,225,070            1,295,707
Die                                 134,075.7 um2        134,075.7 um2
Gate-level runs                     80 of 80             96 of 96
Coverage, lines and branches        100 %, 100 %         100 %, 99.0 %
Mutants, all and control            96.7 %, 90 %         100 %, 100 %
DRC, 279 windows drawn              0                    0
Zeroization time (goal 2,100)       none                 2,051 cycles (workload), 2,052 worst
==================================  ===================  ===================

The frozen check of ``kgen_eco`` counted 3,653 cells added, 471 removed, 205 resized, 92 moved and
8,956 nets rerouted, and held ports, pins, pin order, outline and clock tree, with the new flops and
leaf buffers as the listed exception. The ECO's bench ran its 12 runs in 54 s, over the 40 s that
the command names as the point where gate-level runs and mutants grow slow (a note, not a miss).

Project checks in the same make call
------------------------------------

============================================  ================================  ================================
Check                                         ``kgen``                          ``kgen_eco``
============================================  ================================  ================================
equivalence with the RTL                      proved (global placement, 31 s)   proved (final netlist, 23 s)
four-state reset run                          RTL, synthesized and routed       routed netlist with +zeroize
                                              netlists pass; bad cases fail     (9,200 cycles), pass
scan shift, final netlist                     16 chains of 1,471 to 1,472       16 chains of 1,484 to 1,485
layout targets (``check_floorplan.py``)       51 of 51 (SLVT 1 cell)            51 of 51 (SLVT 13 cells,
                                                                                densest bin 0.68 of 0.70)
abstract against the frozen one               --                                12 of 12
clock report, core_clk skew SS / FF           55.3 ps / 36.9 ps; port           50.8 ps / 36.7 ps; port
                                              registers within 23.4 ps of       registers within 16.0 ps
                                              the mean                          of the mean
unneeded hold buffers at FF                   3,914 of 6,328                    4,132 of 6,366
============================================  ================================  ================================

Both versions' hand-off views were built in the run (GDS, netlist, SPEF, Liberty for the fast,
typical and slow corner, each written in a session of its own from a constraint copy without the
driving cell, the LEF abstract and the stand-alone SDCs of each mode and corner).

Excerpts of both reports and the worst setup and hold path of each mode and corner are in
``runs/release-1.1/kgen/`` and ``runs/release-1.1/kgen_eco/`` (``scripts/signoff_excerpts.py``).
The ECO's worst setup path, at SS, runs inside the zeroizer's support interval (``high[0]`` to
``high[9]``). The ECO layout picture ``doc/images/kgen_eco_layout.png`` is of run eco-1.1, whose
DEF this run rebuilt byte for byte.

Not run here: the DRC seeds beyond the sign-off draw, which ran as separate ``--only drc`` runs on
the same ECO layout (run drc-eco-draws), and CI on this commit, which runs on landing.
