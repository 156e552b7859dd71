Version 1.3: the mended RTL laid out and recorded (runs layout-1.3, record-1.3, eco-record-1.3)
================================================================================================

The three RTL mends of commit 45dd569 (ports quiet from the first cycle of a reset, cycle counters
copied at their phase's end, the zeroizer's column stream restarted from any power-up state) touch
the frozen RTL as well as the ECO patch. We laid them out as a new run of the frozen flow from
synthesis rather than as an ECO on the release 1.2 routed database: ``make all`` rebuilds the frozen
layout from committed files in about fifteen minutes on four threads, and an ECO of the frozen design
would have needed a third database and configuration between the two that the project signs off.
The zeroization ECO then runs as before on the new frozen routed database. No ECO script or patch
became unneeded.

Synthesis
---------

=====================  ==================  ==================
Synthesized            release 1.2         version 1.3
=====================  ==================  ==================
frozen cells           91,550              91,939
frozen registers       23,551              23,615
ECO cells              94,160              94,454
ECO registers          23,750              23,814
=====================  ==================  ==================

The 64 new registers are the two 32-bit phase counters of the sequencer. Both counts stay under the
96,000 of the limits.

Frozen layout
-------------

The new placement gave a different clock tree: the ``core_clk`` tree has 1,270 buffers in 13 levels
where release 1.2's had 919 in 11, and its latency at the slow corner is 401 to 474 ps against 352 to
424 ps (tree builder's report). The cause was not looked into; the tree meets every clock check, but
the hand-off SDCs carry arrivals about 50 ps later, and the clock power rises from 6.6 to 7.5 mW. The
routed stage's hold repair inserted 2,589 buffers and ended at 12.0 ps on extracted wires. The
finishing stage prints 5.2 ps for the same layout because it reads the port budgets before it
extracts, so its mean-arrival reference register differs (a report alone; the sign-off figure is
below). Scan: 16 chains of 1,475 to 1,476 flops with one lockup latch.

Repair split an inverter pair across chain 0's output buffer (one inverter ahead of
``scan_out_buffer_0``, one behind it). The ECO's chain walk stopped at the buffer, took the hop for an
inverting one and stopped the import::

    Error: eco_1_import.tcl, 40 scan: scan_out_buffer_0 takes the scan path through an odd number of inverters

The scan shift on the frozen netlist measures chain 0 as 1,475 flops that invert, as it must, so the
walk was wrong; it now counts the last hop's inversions on to the port (commit 0529a10).

ECO layout
----------

The first ECO layout on the new frozen layout failed two sign-off checks in a run of ``--only
slack,clocks,electrical,frozen``:

* Hold at FF was -1.0 ps where the ECO's routed stage read 12.1 ps. Each endpoint was timed at FF on
  the final layout with the flow's extraction and with sign-off's FF parasitics (``flow/hold_endpoints.tcl``):
  of the 28,358 ends within 40 ps, the flow read up to 13.7 ps more slack than sign-off, 90 ends by
  more than 11.8 ps (the frozen flow's floor), 12 by more than 13 ps and none by 14 ps. All of them are
  registers of the second product slice, whose gated clock sign-off puts 13 to 14 ps later. The ECO's
  routed stage now repairs hold to 16 ps and fails under 14 ps (commit 6724d30). The frozen flow
  keeps 12 and 11.8 ps, since its sign-off hold is +3.5 ps.
* Slew at SS was 475 ps against 320 ps at ``load_slew26184/A``. The ECO's recovery of unneeded hold
  buffers removed ``hold23089``, the only drive of a long wire from ``u_product_slice_2.drain[1528]``
  (SDFHx1) to a slew buffer that the ECO's global-route stage had put behind it. The merged net had no
  wires when the repairs ran, and the stage printed the miss without failing. The stage now counts
  slew and load violations on the extracted wires after its routed round, runs ``repair_design`` 10%
  under the limits and routes the change again, at most three rounds, and fails with any left (commit
  a8bf31b). On this layout the first round's buffer left 329 ps; the second left none.

============================  ==============  ==============  ==============
ECO, sign-off check           first layout    16 ps margin    with slew round
============================  ==============  ==============  ==============
hold at FF                    -1.0 ps         +3.4 ps         +3.2 ps
setup at SS                   +76.7 ps        +76.7 ps        +76.7 ps
slew at SS, worst pin         475 ps          475 ps          within limit
flow hold on extracted wires  12.1 ps         16.0 ps         15.6 ps
============================  ==============  ==============  ==============

The first ``make signoff SIGNOFF_FLAGS=--record`` was started before the slew miss had been read from
the check runs: its frozen part gave SIGNOFF PASS (below) and the project's frozen checks passed,
and its ECO run was stopped by hand after its electrical check failed the same way. The ECO's
record run was then made on the mended layout.

Record runs
-----------

Run record-1.3 is the frozen part of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` on
commit a7df8d9, and run eco-record-1.3 the ECO part, made by the same make targets in the same
order on commit a8bf31b (``make eco-signoff ECO_SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``, then
``abstract-check``, the four-state run on the ECO netlist, ``eco-powerup`` and the layout targets),
after the first make's ECO run had been stopped as above. The frozen sources and flow did not change
between the two commits. Both runs wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS kgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kgen_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ===================  ===================  ===================  ===================
Figure (sign-off command)           frozen 1.2           frozen 1.3           ECO 1.2              ECO 1.3
==================================  ===================  ===================  ===================  ===================
Setup slack, func, SS               +131.1 ps            +133.8 ps            +73.2 ps             +76.7 ps
Hold slack, FF / TT / SS            +1.8 / 7.5 / 18.4    +3.5 / 17.7 / 22.6   +1.7 / 8.1 / 19.1    +3.2 / 20.9 / 28.4
Clock-pin slew, TT                  38.0 ps              37.5 ps              39.0 ps              37.5 ps
Port skew, clock skew               23.1 ps, 52.5 ps     13.9 ps, 43.0 ps     17.4 ps, 48.4 ps     16.1 ps, 51.7 ps
Clock latency (sign-off)            392.6 ps             453.6 ps             393.5 ps             454.0 ps
Static drop, worst rail             1.77 %               1.78 %               1.78 %               1.78 %
Power (workload, TT)                202.0 mW             203.1 mW             202.6 mW             203.8 mW (key only)
Clock power                         6.6 mW               7.5 mW               6.7 mW               7.7 mW
Synthesized cells                   91,550               91,939               94,160               94,454
Placed cells, cell area             107,880, 17,326 um2  108,897, 17,412 um2  110,962, 17,669 um2  112,335, 17,777 um2
Wire length                         1,558,273 um         1,562,998 um         1,656,474 um         1,669,404 um
Mutants, all and control            96.7 %, 90 %         96.7 %, 90 %         100 %, 100 %         100 %, 95 %
==================================  ===================  ===================  ===================  ===================

The 1.2 columns are run release-1.2's (``runs/release-1.2/``), the 1.3 columns those of runs
record-1.3 and eco-record-1.3 (``runs/record-1.3/``).

============================================  ================================  ================================
Project check                                 ``kgen``                          ``kgen_eco``
============================================  ================================  ================================
equivalence with the RTL                      proved (global placement, 17 s)   proved (final netlist, 19 s)
four-state reset run                          RTL, synthesized and routed       routed netlist with +zeroize
                                              netlists pass; bad cases fail     (9,200 cycles), pass
scan shift, final netlist                     16 chains of 1,475 to 1,476       16 chains of 1,488 to 1,489
layout targets (``check_floorplan.py``)       51 of 51 (SLVT 0 cells)           51 of 51 (SLVT 10 cells,
                                                                                densest bin 0.60 of 0.70)
abstract against the frozen one               --                                12 of 12
clock report, core_clk skew SS / FF           70.6 ps / 36.1 ps; port           72.7 ps / 47.5 ps; port
                                              registers within 18.5 ps of       registers within 18.4 ps of
                                              the mean                          the mean
hold buffers unneeded at FF                   43 of 2,622 (1.6%) at 12 ps;      0 of 3,069 at 16 ps; bad case
                                              bad case rejected                 rejected
power-up from the stopped column stream       --                                pass (``make eco-powerup``)
============================================  ================================  ================================

The 1.3 ECO abstract also passes the abstract check, 12 of 12, against release 1.2's ECO abstract,
built from commit 12f56d7 in a folder of its own (``scripts/check_abstract.py`` run by hand).

Mutants: the frozen draw leaves the three survivors of ``runs/mutants.rst`` (drawn as 28, 104 and 109
here). The ECO's control draw on the 1.3 RTL contains mutant 104 for the first time (number 110 in
its draw), and it survives; the ECO draw of 1.2 did not contain it, which a run of ``--only
mutants`` on commit 12f56d7 showed (30 of 30 and 20 of 20, no mutant at that line). By hand runs
with the mutant, neither the 1.2 nor the 1.3 ECO bench catches it, and no bench case was found: in
the ECO the zeroizer uses the support and polynomial SRAMs only while the evaluator is idle or
already reset. In the project's own simulator the ECO bench's ``zeroize +seed=1`` run fails with no
mutant in the RTL (``bad beat 18 seen on edge 37073, meant for parity 0 after edge 37071``), while
it passes in the sign-off command's; it was not looked into.

Not done
--------

* Release 1.3 (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout) has not run.
* The deeper ``core_clk`` tree of the new placement was not looked into.
* DRC judged each layout in its record run's own draw of 279 windows, and the ECO layout in seeds 1
  to 3 as well (run drc-eco-draws-1.3, 546 windows together); the rest of each die is not judged.
