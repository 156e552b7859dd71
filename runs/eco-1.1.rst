ECO run eco-1.1: the release 1.1 zeroizer on the frozen routed layout
=====================================================================

Release 1.1 changes the zeroization ECO so that the sweep runs while a core reset is held and a
format error ends its candidate at the bad beat (specification, Zeroization; design review items E1,
E5 and F1 to F9). The frozen RTL, scripts and database are those of release 1.0; the change is the
amended ``eco/rtl.patch``, and ``make eco-layout`` ran again on the frozen routed database of run
signoff-3, in a build that still held release 1.0's ECO for comparison.

What changed
------------

The patched RTL synthesizes with the frozen script to 94,168 cells and 23,750 registers (release
1.0: 92,669 and 23,593). The equivalence checker, in four rounds, proved all but 231 of 52,779
compare points equal to the frozen netlist::

    eco diff: 52779 compare points, 7284 with cones of another structure, 199 new registers, 0 removed, 0 renamed
    eco diff: proved equal but for 231 points (69 macro, 162 register), 199 new and 0 removed registers

==============================================  =============  =============
Changed point                                   Release 1.0    Release 1.1
==============================================  =============  =============
Support SRAM inputs                             49             49
Polynomial SRAM inputs                          20             20
Column bus stage 0 (data, column, word, fill)   81             80
Column bus valid flops (no reset)               (in the 81)    4
Lane tile write enables (fill during reset)     0              18
Sequencer (candidates, commands, start, phase)  54             54
Register file (read data, bresp, start)         5              5
Loader (error at the bad beat)                  0              1
New registers (``u_zeroizer``)                  42             199
==============================================  =============  =============

The cones of these points hold 2,592 gates and 199 flops, against 1,617 and 42 in release 1.0, and
420 gates were left without loads and went. The new flops were clocked from 13 new leaf buffers
(see Clocks) and stitched into the 16 chains, which now hold 1,484 or 1,485 flops.

Placement of the new cells
--------------------------

The ECO places each new cell at the mean place of the cells that it is wired to, and the legalizer
then puts it on the nearest free site. That served release 1.0's 42-flop zeroizer, but release 1.1's
199 flops are wired mostly to each other, and their mean places gathered in the channels of lanes 0
and 1, which are 52% to 60% full of frozen cells and whose tracks the frozen routes fill. Each try was judged at
the repair stage's global route before detailed routing (tries 1 to 6 with 8 layout threads in a
build beside the main one, try 7 with the 4 threads that make pins):

=====  ===================================================  ==============  =========  ===========
Try    Change                                               Edges over      Setup      Router's
                                                            capacity        (repair)   markers
=====  ===================================================  ==============  =========  ===========
1      mean places, legalized                               875             -123.6 ps  stopped
2      spread so that no bin of 4.32 um passes 72%          139             +49.3 ps   stopped
3      zeroizer registers guided to the west channel       5               +70.2 ps   1
4      and their logic kept beside them                     0               +84.5 ps   0
5      the same, after the RTL's power-up fix               0               +76.3 ps   75
6      spread to 60% in place of 72%                        0               +90.6 ps   0
7      new flops on new leaf buffers (final RTL, 4          1               +88.8 ps   0
       threads)
=====  ===================================================  ==============  =========  ===========

Try 1 also missed setup on the zeroizer's own pointer paths, twelve gates deep with their compares,
which the RTL then registered one cycle ahead. Try 2 spread the cells, but the nearest bins with
room lay across tile 0, so the zeroizer sat on both sides of an SRAM column. Try 3 guides the
zeroizer's registers to a point east of the support and polynomial SRAMs, where the frozen
placement is 0% to 19% full and the memory selects and the loader are; its logic still stayed east
of tile 0, and one knot of vias over that SRAM stayed unrouted. Try 4 weights a new cell's links to
a guided register three times, so that the logic follows its registers, and only the zeroizer's
ports cross the SRAM columns. Try 5 added the RTL's size-from-pointers fix of the restart (about 200
cells), and the router left 75 markers, all in the west channel beside tile 0, where 72% was too
dense for the pins of the new cells; at 60% it closed. Tries 1, 2 and 3 were stopped after the
repair stage or the router's first call. A build with 4 threads at 72%, on the final RTL, closed
too, but only after 65 passes of the router, and its sign-off run failed the clock-pin slew: its 199
new flops had gone onto six frozen leaves (137.7 ps against 60 ps on 215 pins). Try 7 gives them 13
leaf buffers of their own, each a copy of the nearest frozen leaf buffer driven from that buffer's
own input net, with at most 16 new flops each.

The layout depends on the number of threads, so the layout that sign-off judges, and that a release
rebuilds, is try 7's, made with the 4 threads that make pins.

Clocks
------

Release 1.0 hung each new flop on a leaf of the frozen core tree near it, at most three new flops a
leaf while a nearby leaf had room. The 199 flops of release 1.1 in the west channel found too few
frozen leaves there, and six leaves took about 33 new flops each, whose far wires slowed their edges
to 137.7 ps at TT against the 60 ps limit. The new flops now go in groups of at most 16, by place,
onto 13 new leaf buffers. Each copies the leaf buffer of the nearest frozen flop of the same clock
and is driven from that buffer's own input net, so the new flops sit at the depth of the frozen
leaves, and the frozen leaves keep their loads. The sign-off command's frozen check lists the new
buffers (``eco_clock_leaf_*``) beside the zeroizer's registers as the exceptions to the frozen clock
tree.

Repair and routing
------------------

Before repair the new cones missed setup by 971 ps on the global routes, through the unbuffered
nets of the synthesized netlist and the long wires from the west channel. Repair added or resized
1,998 cells and routed 3,423 nets again. One gcell edge stays over the reduced capacity, as in
release 1.0, and the router left no marker::

    route: 1 gcell edges over the reduced capacity
    eco: 1998 cells added or resized by repair, 3423 nets to route again
    route: 0 markers from the router's checker
    functional setup slack 71.4 ps
    hold slack at the fast corner 10.7 ps

The last stage on extracted wires found nothing to repair.

Results
-------

The layout was judged by one whole ``signoff run signoff/kgen_eco.toml --record`` (run
eco-record-1.1, 8 jobs, 1 hour 40 minutes beside two further DRC draws) on the ECO database built
with commit 22e8510's flow::

    SIGNOFF PASS kgen_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    N/A   record       21 figures were written to runs/signoff.csv, not compared

Every check passed in both modes at SS, TT and FF, the goals 5 of 5 (zeroization 2,051 on the
workload run and 2,052 at worst over all runs, against 2,100). Against release 1.0's ECO (run
release-1):

==================================  ===================  ===================
Figure (sign-off command)           release 1.0          release 1.1
==================================  ===================  ===================
Setup slack, func, SS               +124.8 ps            +97.2 ps
Hold slack, FF                      +10.4 ps             +10.1 ps
Clock-pin slew, TT                  48.3 ps              38.5 ps
Port skew                           21.7 ps              17.2 ps
Clock skew                          46.3 ps              44.2 ps
Synthesized cells                   92,648               94,160
Cells placed (without fill, taps)   113,757              115,153
Cell area                           17,849 um2           18,026 um2
Wire length                         1,637,175 um         1,660,600 um
Power (workload over the key, TT)   202.5 mW             202.7 mW
Static drop, worst rail             1.77 %               1.78 %
Cells added                         2,197                3,653
Cells removed                       411                  471
Cells resized                       120                  205
Cells moved                         59                   92
Nets rerouted                       7,293                8,956
Zeroization, workload run           2,052 cycles         2,051 cycles
Zeroization, worst run              2,052 cycles         2,052 cycles
==================================  ===================  ===================

The frozen check held ports, pins, pin order, outline and clock tree, with the zeroizer's registers
and the 13 new leaf buffers as its listed exceptions. Setup is 27.6 ps lower than release 1.0's:
the worst path is now the zeroizer's own, ``u_zeroizer.u_support_interval.high[0]`` to ``high[9]``
(the decrement of the support interval's top), where release 1.0's was the frozen
``u_sequencer.product_cycles`` counter. Hold, the drop and power are as before. The one surviving mutant is the one of run eco-bench-1.1,
and DRC found no marker in the 279 windows of the sign-off draw.

The project's checks on the ECO layout passed (commit 22e8510's flow, the same database):

==========================================  ===========================================================
Check                                       Result
==========================================  ===========================================================
equivalence with the patched RTL            proved, final netlist, 46 s
scan shift                                  16 chains of 1,484 or 1,485 flops shift intact
abstract against the frozen abstract        12 of 12: 272 pins as frozen, keep-out open below M6,
                                            21 SRAMs at their frozen places and orientations
four-state reset run, routed netlist        pass, with the power-up sweep's ZEROIZE_ERROR unknown and
                                            the core reset's sweep after it clean
layout targets                              51 of 51; SLVT 13 of 115,153 cells; densest matrix-control
                                            bin 0.68 (limit 0.70); 23,750 scan flops in 16 chains
clock report, slow corner                   core_clk skew 50.8 ps, port registers 18.2 ps, clock-pin
                                            slew at most 56.1 ps (33.2 ps at the fast corner)
hold buffers                                4,132 of 6,366 unneeded at the fast corner, 6,130 at the
                                            slow one; removing all leaves -3.9 ps
==========================================  ===========================================================

The clock report and the hold-buffer count now run on the ECO's layout too (``make eco-clock-report
eco-hold-buffers``), as release 1.0 ran them on the frozen layout only.

Not done in this work: release 1.1 itself, one clean ``make signoff SIGNOFF_FLAGS=--release`` of both
versions, which compares its figures with those that run eco-record-1.1 wrote to
``runs/signoff.csv``.
