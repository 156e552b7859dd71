Sign-off run signoff-3: clean build with the polynomial SRAM's grid
===================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on a fresh clone of commit 4c644fa, which
gives the polynomial SRAM M5 straps of its own (run pdn-narrow). It took 81 minutes, 70 of them in
the sign-off run, and the project's own checks passed after it::

    SIGNOFF PASS kgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass drop/VDD 1.7736 % (at most 3), 12.4 mV at u_poly_sram.u_macro (10.747, 233.952)
    pass drop/VSS 1.7134 % (at most 3), 12 mV at u_poly_sram.u_macro (10.747, 233.952)

==========================  ====================  ====================
Figure                      signoff-2             signoff-3
==========================  ====================  ====================
Static drop, VDD            1.92%                 1.77%
Static drop, VSS            2.19%                 1.71%
Setup slack (func, SS)      +131.4 ps             +131.4 ps
Hold slack (FF)             +12.8 ps              +12.8 ps
Clock-pin slew, port skew   38.2 ps, 23.3 ps      38.2 ps, 23.3 ps
DRC, routing, LVS           0, pass, pass         0, pass, pass
Gate-level runs             80 of 80              80 of 80
Wire length                 1,561,678 um          1,561,678 um
==========================  ====================  ====================

Only the grid changed: every timing and electrical figure and the 18 recorded figures in
``runs/signoff.csv`` are as in signoff-2. The own checks gave the same results (equivalence after
global placement, four-state run and its bad case, scan shift on the final netlist and its bad
case, 51 of 51 layout items, the clock report).

The excerpts in ``runs/signoff-3/`` were written by ``scripts/signoff_excerpts.py`` from the run's
folder: ``report_excerpt.json`` (each check's items that did not pass, figures and notes) and
``worst_paths.txt`` (the worst setup and hold path in each mode and corner). Later commits change
comments and documents only.
