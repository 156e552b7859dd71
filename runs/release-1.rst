Release run release-1: both versions from one clean build
=========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` ran on a fresh clone of commit 7c4230c
with an empty home folder. It built the frozen design to GDS and hand-off views, ran its sign-off
with ``--release``, the project's checks on its layout, then built the zeroization ECO on that
routed database to GDS and views, ran the ECO's sign-off with ``--release`` and the project's checks
on the ECO layout. It took 2 hours 52 minutes (15:52 to 18:44), while two DRC draws of the frozen
layout shared the machine. ``make`` ended with exit status 0::

    SIGNOFF PASS kgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, and the record check compared each run's main figures with
``runs/signoff.csv`` (20 of 20 for ``kgen``, written by run signoff-4; 23 of 23 for ``kgen_eco``,
written by run eco-record). A first attempt gave ``--release`` and ``--record`` together, which the
command refuses ("CI and releases compare figures with the record; write it in a run of your own");
it stopped before any check ran, and the ECO's figures were then recorded in run eco-record.

The frozen DEF and netlist are byte-identical to those of runs signoff-3 and signoff-4, and the
ECO's DEF and netlist to those of run eco-zeroize (same SHA-256).

Figures
-------

==================================  ===================  ===================
Figure (sign-off command)           ``kgen``             ``kgen_eco``
==================================  ===================  ===================
Setup slack, func, SS               +131.4 ps            +124.8 ps
Hold slack, FF (both modes)         +12.8 ps             +10.4 ps
Clock-pin slew, TT                  38.2 ps              48.3 ps
Port skew, clock skew               23.3 ps, 48.9 ps     21.7 ps, 46.3 ps
Static drop, VDD and VSS            1.77 %, 1.71 %       1.77 %, 1.71 %
Power (workload, TT)                202.1 mW             202.5 mW (key only)
Synthesized cells, registers        91,550, 23,551       92,648, 23,593
Placed cells, cell area             111,971, 17,673 um2  113,757, 17,849 um2
Wire length, vias                   1,561,678 um,        1,637,175 um,
                                    1,225,070            1,271,576
Die                                 134,075.7 um2        134,075.7 um2
Gate-level runs                     80 of 80             96 of 96
Coverage, lines and branches        100 %, 100 %         100 %, 100 %
Mutants, all and control            96.7 %, 90 %         96.7 %, 95 %
DRC, 279 windows drawn              0                    0
Zeroization time (goal 2,100)       none                 2,052 cycles
==================================  ===================  ===================

The frozen check of ``kgen_eco`` counted 2,197 cells added, 411 removed, 120 resized, 59 moved and
7,293 nets rerouted, and held ports, pins, pin order, outline and clock tree, with the 42 new flops
as the listed exception. The rtl check proved the ECO netlist equal to the patched RTL in full; on
the frozen netlist one of 75,916 compare points (``u_evaluator.support_address[1]``) rests on
20,000 random cycles, as in every run before. The ECO's bench took 49 s in all, over the 40 s that
the command names as the point where gatesim and mutants grow slow (a note, not a miss).

Project checks in the same make call
------------------------------------

============================================  ================================  ================================
Check                                         ``kgen``                          ``kgen_eco``
============================================  ================================  ================================
equivalence with the RTL                      proved (global placement)         proved (final netlist, 30 s)
four-state reset run                          RTL, synthesized and routed       routed netlist with +zeroize
                                              netlists pass; bad cases fail     (4,800 cycles), pass
scan shift, final netlist                     16 chains of 1,471 to 1,472       16 chains of 1,474 to 1,475
layout targets (``check_floorplan.py``)       51 of 51                          51 of 51 (SLVT 11 cells,
                                                                                densest bin 0.69 of 0.70)
abstract against the frozen one               --                                12 of 12
clock report, unneeded hold buffers           written; 3,914 of 6,328 at FF     not run on the ECO layout
============================================  ================================  ================================

Both versions' hand-off views were built in the run (GDS, netlist, SPEF, Liberty for the fast,
typical and slow corner, each written in a session of its own, the LEF abstract and the stand-alone
SDCs of each mode and corner). The fast view's clock-to-output at ``irq`` starts at 398 ps against
717 ps in the slow one, so each view kept its own corner's delays.

Excerpts of both reports and the worst setup and hold path of each mode and corner are in
``runs/release-1/kgen/`` and ``runs/release-1/kgen_eco/`` (``scripts/signoff_excerpts.py``). The
ECO's layout picture from the run is ``doc/images/kgen_eco_layout.png``.
