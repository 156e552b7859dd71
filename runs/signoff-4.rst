Sign-off run signoff-4: clean build with the outline goal
========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` ran on a fresh clone of commit bae7cae,
after the specification's limits gained the outline goal (``die_area_um2`` at most 134,076 um2) and
the floorplan took the frozen die as settings. It took 103 minutes, 84 of them in the sign-off run,
while other work shared the machine::

    SIGNOFF PASS kgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass goals/die_area_um2 1.3408e+05 (at most 1.3408e+05)

The die is 401.112 x 334.26 um = 134,075.7 um2. The layout is byte-identical to that of signoff-3
(run outline-frozen), so every figure of that run stands: setup +131.4 ps at SS, hold +12.8 ps at
FF, clock-pin slew 38.2 ps, port skew 23.3 ps, static drop 1.77% (VDD) and 1.71% (VSS), DRC 0 in
the sampled windows, routing and LVS passing, 80 of 80 gate-level runs, coverage 100% and 100%,
mutants 96.7% and 90%. The 18 figures that ``--record`` wrote to ``runs/signoff.csv`` equal the
recorded ones, so the file did not change.

The project's own checks after the run passed, two of them new:

==============================================  ===================================================
Check                                           Result
==============================================  ===================================================
equivalence after global placement              proved
four-state reset run, RTL and synthesized       pass, and its bad case (irq without reset) fails
four-state reset run, routed netlist (new)      pass with scan_out left out; an open irq driver fails
scan shift on the final netlist                 16 chains, pass; its bad case fails
layout targets on the final DEF                 51 of 51
clock report, slow and fast                     written (core skew 55.3 ps at slow, SRAM leads
                                                54.9 to 71.9 ps)
unneeded hold buffers (new)                     fast: 3,914 of 6,328; slow: 5,996 of 6,328
==============================================  ===================================================

The hold-buffer count comes from ``flow/hold_buffers.tcl`` on the hand-off parasitics. Hold buffers
in series form a chain, and a chain's buffers count as unneeded while the worst hold slack through
it, less their delays, keeps the flow's 10 ps margin. Taking all of them out at once, with the joined
nets left unwired, leaves -3.4 ps of hold at the fast corner and +1.8 ps at the slow one, so the
count is somewhat high, since chains that lie on one path are each credited with the whole slack::

    corner fast: 3914 of 6328 hold buffers in 3006 chains are unneeded for a hold margin of 10 ps
    worst hold slack 11.4 ps as routed, -3.4 ps with all of them removed

The run's drc drew the same 279 windows as signoff-3 (``scripts/drc_windows.py``). Excerpts of the
report and the worst paths are in ``runs/signoff-4/`` (``scripts/signoff_excerpts.py``).
