Sign-off run signoff-2: clean build, SIGNOFF PASS
==================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` ran on a fresh clone of commit e3467ee,
with an empty home folder and an empty ``build/``. It synthesized the frozen RTL, built the layout to
GDS and the hand-off views, ran the sign-off command, then the project's own checks. The whole
target took 68 minutes, of which the sign-off run took 57 (drc, the last check, ended at 3,420 s)::

    SIGNOFF PASS kgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The layout came out identical to that of run signoff-1 (same pictures, same figures to the last
digit), which shows that the flow repeats exactly with its thread counts pinned.

=========================  =====================================================
Check or script            Result
=========================  =====================================================
slack                      setup +131.4 ps (func, SS), hold +12.8 ps (FF), 36 of 36
clocks                     clock-pin slew 38.2 ps (TT), port skew 23.3 ps, 16 of 16
gatesim                    80 of 80 runs (synthesized and final netlists)
ir                         VDD 1.92%, VSS 2.19%
drc                        0 violations in the sampled windows
routing, lvs               0 opens, shorts or violations; LVS 7 of 7
mutants, coverage          96.7% and 90% killed; 100% of lines and branches
equiv (own, placement)     the netlist after global placement equals the RTL (24 s)
fourstate (own)            no control output unknown after reset, RTL and netlist
scan-shift (own)           16 chains of 1,471 to 1,472 flops on the final netlist
flow-check-final (own)     51 of 51 items, SLVT 1 of 111,971 cells
clock-report (own)         skew 55.3 ps (SS) and 36.9 ps (FF); SRAM leads 48.8 to 75.8 ps (SS)
=========================  =====================================================

``runs/signoff.csv`` holds the 18 recorded figures, which later runs are compared with. The static
drop of 2.19% at the polynomial SRAM led to run pdn-narrow, and the whole run on that grid is
signoff-3, whose report excerpts are kept instead of these.

Not covered by this run: the zeroization ECO, which is not built yet, and the bad cases of the
four-state and scan-shift checks, which came in later commits and run in CI.
