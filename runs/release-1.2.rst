Release run release-1.2: both versions from one clean build
===========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=9`` ran on a fresh clone of commit 776bbc2
with an empty home folder, with the locked copies of the limits and bench beside the clone so that
the lock check compared them. It built the frozen design to GDS and hand-off views, ran its sign-off
with ``--release``, the project's checks on its layout, then built the zeroization ECO on that
routed database to GDS and views, ran the ECO's sign-off with ``--release`` and the project's
checks on the ECO layout. It took 2 hours 59 minutes (17:37 to 20:36), while two DRC draws of the ECO
layout at three jobs each shared the machine. ``make`` ended with exit status 0::

    SIGNOFF PASS kgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, and the record check compared each run's main figures with
``runs/signoff.csv`` (20 of 20 for ``kgen``, written by run record-1.2; 23 of 23 for
``kgen_eco``, written by run eco-record-1.2).

An earlier start of the same command on the same commit, at 15:51, was stopped by hand at 17:36,
after the frozen sign-off run had ended with SIGNOFF PASS (28 checks) and the project's checks on
the frozen layout had passed, and after the ECO had been built (its DEF and netlist byte-identical
to run eco-record-1.2's), during the ECO's sign-off run. It had been started from a clone with no
locked copies beside it, so its lock check was not applicable and compared nothing; a release
must compare them, so it was started again as above. It gave no release verdict.

The frozen DEF and netlist are byte-identical to those of run record-1.2, and the ECO's DEF and
netlist to those of run eco-record-1.2, on which the DRC draws of run drc-eco-draws-1.2 judged the
layout. The two GDS files differ from those runs' only in the date fields of the library and
structure headers (every other GDS record equal, compared record by record). Every figure in the
excerpts below equals the record runs' (``runs/record-1.2/``).

Figures
-------

==================================  ===================  ===================
Figure (sign-off command)           ``kgen``             ``kgen_eco``
==================================  ===================  ===================
Setup slack, func, SS               +131.1 ps            +73.2 ps
Hold slack, FF / TT / SS            +1.8 / 7.5 / 18.4    +1.7 / 8.1 / 19.1
(both modes)                        ps                   ps
Clock-pin slew, TT                  38.0 ps              39.0 ps
Port skew, clock skew               23.1 ps, 52.5 ps     17.4 ps, 48.4 ps
Static drop, worst rail             1.77 %               1.78 %
Power (workload, TT)                202.0 mW             202.6 mW (key only)
Leakage (TT)                        2.73 mW              2.73 mW
Synthesized cells, registers        91,550, 23,551       94,160, 23,750
Placed cells, cell area             107,880, 17,326 um2  110,962, 17,669 um2
Wire length, vias                   1,558,273 um,        1,656,474 um,
                                    1,207,280            1,277,427
Die                                 134,075.7 um2        134,075.7 um2
Gate-level runs                     80 of 80             96 of 96
Coverage, lines and branches        100 %, 100 %         100 %, 99.0 %
Mutants, all and control            96.7 %, 90 %         100 %, 100 %
DRC, 279 windows drawn              0                    0
Zeroization time (goal 2,100)       none                 2,051 cycles (workload), 2,052 worst
==================================  ===================  ===================

The frozen check of ``kgen_eco`` counted 3,667 cells added, 585 removed, 179 resized, 77 moved and
9,450 nets rerouted against the 1.2 frozen layout, and held ports, pins, pin order, outline and
clock tree, with the new flops and leaf buffers as the listed exception. The ECO's bench ran its 12
runs in 55 s, over the 40 s that the command names as the point where gate-level runs and mutants
grow slow (a note, not a miss).

Project checks in the same make call
------------------------------------

============================================  ================================  ================================
Check                                         ``kgen``                          ``kgen_eco``
============================================  ================================  ================================
equivalence with the RTL                      proved (global placement, 25 s)   proved (final netlist, 24 s)
four-state reset run                          RTL, synthesized and routed       routed netlist with +zeroize
                                              netlists pass; bad cases fail     (9,200 cycles), pass
scan shift, final netlist                     16 chains of 1,471 to 1,472       16 chains of 1,484 to 1,485
layout targets (``check_floorplan.py``)       51 of 51 (SLVT 1 cell)            51 of 51 (SLVT 10 cells,
                                                                                densest bin 0.65 of 0.70)
abstract against the frozen one               --                                12 of 12
clock report, core_clk skew SS / FF           55.1 ps / 38.6 ps; port           50.3 ps / 38.3 ps; port
                                              registers within 22.9 ps of       registers within 15.6 ps of
                                              the mean                          the mean
unneeded hold buffers at FF, 12 ps margin     60 of 2,238 (2.7%); bad case      3 of 2,194 (0.1%); bad case
                                              rejected                          rejected
============================================  ================================  ================================

Both versions' hand-off views were built in the run (GDS, netlist, SPEF, Liberty for the fast,
typical and slow corner, each written in a session of its own from a constraint copy without the
driving cell, the LEF abstract and the stand-alone SDCs of each mode and corner).

Excerpts of both reports and the worst setup and hold path of each mode and corner are in
``runs/release-1.2/kgen/`` and ``runs/release-1.2/kgen_eco/`` (``scripts/signoff_excerpts.py``). The
ECO's worst setup path, at SS, runs inside the zeroizer's support interval, as in release 1.1. The
ECO layout picture ``doc/images/kgen_eco_layout_1.2.png`` is of run eco-record-1.2's layout, whose
DEF this run rebuilt byte for byte.

Not run here: the DRC seeds beyond the sign-off draw, which ran as separate ``--only drc`` runs on
the same ECO layout (run drc-eco-draws-1.2), and CI on this commit, which runs on landing.
