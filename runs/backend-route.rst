Routing: layer reserves, extracted timing and the SRAM corners
==============================================================

The first routed runs went through global and detailed routing on the draft netlist (placed at
19:32 on commit e5f171f) and then on the netlist of commit 9abbede (placed at 20:17, 117,724 cells
with taps). They decided the global-route reserves, how the routed timing is read, where the fill
goes and what the routed-database stage does. The back-end scripts were uncommitted (03ab318 for
the second netlist).

Global route
------------

With reserves of 0.45, 0.35, 0.25, 0.2, 0.15 and 0.15 on M2 to M7, global routing kept 498 gcell
edges over their reduced capacity after 100 rounds, all in the north strip over band 2, where the
wires that leave the lane channels turn east and west (x = 212.6 um, y = 304 to 319 um on the
draft outline)::

    [INFO GRT-9010] 478 gcell edges exceed the adjusted capacity by 490 tracks; all have free tracks.

The router accepts such overflow where tracks are still free, and the flow now fails on it
instead. The same placed database was routed with other reserves (one global route each, about
half a minute):

========================================  ====================
Reserve on M2, M3, M4, M5, M6, M7         Edges over capacity
========================================  ====================
0.25 on every layer (the platform's)      835
0.3, 0.25, 0.2, 0.15, 0.1, 0.1            24
0.3, 0.25, 0.2, 0.1, 0.05, 0.05           30
0.3, 0.25, 0.15, 0.1, 0, 0                15
0.25, 0.25, 0.1, 0.1, 0, 0                7
0.15, 0.15, 0.05, 0.05, 0, 0              3
0.2, 0.2, 0, 0.1, 0, 0                    1
0.1, 0.1, 0, 0, 0, 0                      0
========================================  ====================

The last is kept. Usage is then 17% of the tracks, and detailed routing took about a minute and a
half, so the smaller reserve costs nothing there.

Reading routed timing
---------------------

The first report after detailed routing showed hold at -94.9 ps on the crossing from
``u_sequencer.event_request[0]`` to ``u_regs.event_acknowledge[0]`` and the core clock at 94 ps
of insertion at the fast corner. Extraction hands the timer nothing unless it is asked to
(``-for_timing``), so that report had no wire load at all. With the extraction handed over, the
same database read +120.1 ps setup and -0.9 ps hold. The routed stages now extract with
``-for_timing``, and go on past shorts (``-allow_connection_faults``) so that the slack is still
reported.

Fill
----

The first fill after routing used the two plain fillers of RVT alone and stopped with DPL-0050
(no filler for the LVT implant). The fill now takes fillers and decaps of every threshold
voltage, 275,000 instances instead of 1.9 million, and goes in before detailed routing, because
the decaps carry M1 shapes of their own.

Clocks on extracted wires
-------------------------

The clock tree stage balances ``ctrl_clk`` against placement estimates, which put the core tree
about 13% later than extraction does, while the control clock's delay buffers have almost no wire
to misjudge. On the routed database the control clock was 36 ps late at the slow corner, over the
20 ps that the plan allows. The routed-database stage (``flow/8_eco.tcl``) therefore measures both
trees on extracted wires, takes delay buffers out of the chain or adds them so that both corners
come closest, reroutes what changed, and repairs the last hold and setup violations:

===============================  ==============  ==============
Figure (commit 9abbede netlist)  Detailed route  Routed ECO
===============================  ==============  ==============
Setup, functional, slow (ps)     +114.8          +114.8
Hold, fast (ps)                  +6.4            +13.2
ctrl_clk - core_clk, slow (ps)   +35.9           +9.6
ctrl_clk - core_clk, fast (ps)   +14.4           +0.8
SRAM clock lead, slow (ps)       45.7 to 84.3    45.7 to 84.3
SRAM clock lead, fast (ps)       19.7 to 48.3    19.7 to 48.3
Clock-pin slew, slow (ps)        55.5            55.5
Router markers                   104             104
===============================  ==============  ==============

Right after a delay buffer is removed, the merged net has no extracted wire, and the timer read
the control clock 18 ps later than before. Hold repair in the same session then added 252 buffers
on crossings that the rerouted layout does not need. They cost nothing that any check measures,
and are left as they are.

SRAM corners
------------

Every routed run ended with 104 to 111 markers from the router's checker, all at the corners
where the matrix SRAMs meet. The tiles of a lane group stand 14 nm apart side by side (for example
``u_band1_tile3`` ends at x = 179.698 um and ``u_band1_tile1`` starts at 179.712 um) and the
bands touch top to bottom, so the SRAMs' obstructions break the corner and metal spacing rules on
M1 to M4, and the lowest pin of each upper tile can only be reached through its neighbour::

    violation type: Short
        srcs: net:_026336_ net:VSS
        bbox = (148.6560, 135.6960) - (148.6810, 135.7200) on Layer M4

Four such shorts remain, which extraction reports as RCX-0572. They belong to the floorplan
(exact abutment, or a gap of a few tracks between tiles and between bands), not to routing, and
are open for it.

Port buffers and sign-off
-------------------------

Sign-off's placement, routing, antenna, clocks, slack and electrical checks were run on the
routed ECO database of the commit 9abbede netlist (``signoff run --only``, with ``[files]``
pointing at ``build/backend``). Slack (36 items), clocks (16) and placement passed, antenna had
nothing to judge, and electrical failed on one item::

    fail port_buffers: 18 ports meet logic with no buffer or pad between: m_axis_tready,
    s_axil_araddr[2], s_axil_araddr[3], s_axil_araddr[4], s_axil_araddr[5] and 13 more

The clock tree stage now puts a buffer at every port before the tree is built (105 inputs and
125 outputs took one), and the repairs leave them. In the next run electrical passed (13 of 13),
with slack, clocks and placement still passing. Routing failed in both runs on the same 16 items
as the router's checker, all at the bottom pins of the upper SRAM bands::

    fail rules/Short/M4: 4 ... VSS and _025600_ at 146.508 130.284 um
    fail shorts: 2 shorts: VSS to _025600_ on M4 at 146.508 130.284 um

Sign-off leaves the spacing between the SRAMs' own obstructions out, so what remains is the pin
access at the band joints. With the port buffers sign-off read a clock skew of 52 ps, port-register
skew of 27 ps, a clock-pin slew of 38.9 ps at the typical corner and 446 ps of mean insertion.

=============================  ==============  ==============
Figure (sign-off, SS and FF)   Without port    With port
                               buffers         buffers
=============================  ==============  ==============
Setup slack (ns)               0.128           0.108
Hold slack (ns)                0.012           0.013
Electrical items passed        12 of 13        13 of 13
Routing items passed           3 of 6          3 of 6
=============================  ==============  ==============

Not run here: DRC, LVS, the power grid drop and the bench and logic checks. The whole back end,
from the placed database to the views, took about ten minutes on four threads.
