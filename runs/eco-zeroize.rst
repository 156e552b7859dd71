ECO run eco-zeroize: the zeroizer on the frozen routed layout
=============================================================

The zeroization change of commit 2b998c6 (the RTL patch in ``eco/``) went in as an ECO on the
routed database that sign-off judged in run signoff-3, by ``make eco-layout``. The patched RTL
was synthesized with the frozen script (92,669 cells, 23,593 registers, against 91,571 and
23,551), the changed cones were copied into the routed database, and four stages placed, stitched,
repaired and routed them. The outline, pins and SRAM places are the frozen ones.

What changed
------------

Registers pair by name between the two synthesized netlists. Of 52,465 compare points, 8,528 have
cones of another structure, since synthesis maps much of the lane logic anew. The equivalence
checker compared those by function, in three rounds, each with the differing points of the round
before cut away, until it proved every other point equal::

    eco diff: 52465 compare points, 8528 with cones of another structure, 42 new registers, 0 removed, 0 renamed
    eco diff: proved equal but for 209 points (69 macro, 140 register), 42 new and 0 removed registers

==================================  ======
Changed point                        Count
==================================  ======
Support SRAM inputs                  49
Polynomial SRAM inputs               20
Column bus stage 0 (data, column,    81
word, valid, fill)
Sequencer (candidates, commands,     54
start, status, phase)
Register file (read data, bresp,     5
start pending)
New registers (``u_zeroizer``)       42
==================================  ======

The cones of these points hold 1,617 cells, which were copied in with their 2,685 leaves joined to
the nets of the same registers, ports and SRAM outputs. A new cone meets a register or SRAM pin at
the first of the hold buffers that served that pin alone, so the frozen hold repair stays. 394
gates were left without loads and went. The 42 new flops became scan flops, each clocked from a
leaf of the core clock tree near it (12 leaves, at most three new flops a leaf while a nearby leaf
has room), and were stitched into the chains where the detour was shortest, which now hold 1,474
or 1,475 flops. All are on the core clock, so no lockup latch was needed.

The router's own netlist update was tried first on a copy. It turned every scan flop back into a
plain flop and tied the scan outputs low, as the synthesized netlist has them, and changed the
pins of 48,424 nets (``tools/logs/eco_update_netlist.txt``), so the ECO copies the cones itself.

Repair and routing
------------------

Before repair the new cones missed setup by 759 ps on the global routes, mostly through unbuffered
nets of the synthesized netlist (194 slew violations). Design repair added 243 buffers, setup
repair 274 buffers and 186 resized cells on 72 failing ends, and hold repair 20 buffers. Setup
repair there is kept to a few cells of failing paths, no placed cell moves, and hold repair pads
only the ends that miss its margin. On a smaller trial change the defaults had resized 1,736
cells across the die and padded 87 frozen ends that met hold narrowly.

One gcell edge stays over the reduced capacity at x = 212 um, in the strip over band 2 where the
lane wires turn, though it has free tracks::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The frozen flow stops on such an edge. The ECO reports it and lets the detailed router decide,
which left no marker.

The first sign-off slack run read hold at +1.8 ps at FF on a frozen shift path,
``gen_lane[2].u_lane.read_word[84]`` to ``u_product_slice_1.sum_second[227]/SI``, against 8.1 ps in
the flow. The sweep had taken two far loads off the launching flop's output net, so the path got
faster, and sign-off reads the gated product tree about 6 ps later than the flow's extraction
does. A last stage on extracted wires now repairs hold to the frozen flow's 10 ps margin (two
buffers), and the flow then reads 11.0 ps.

Results
-------

The layout was judged by ``signoff run signoff/kgen_eco.toml`` in groups of checks (``--only``), each
in a folder of its own, on the ECO database built from the frozen one of run signoff-3; a whole run
has not been made. Against the frozen layout of run signoff-4:

==================================  ===================  ===================
Figure                              frozen (signoff-4)   ECO
==================================  ===================  ===================
Setup slack, func, SS               +131.4 ps            +124.8 ps
Hold slack, FF                      +12.8 ps             +10.4 ps
Clock-pin slew, port skew           38.2 ps, 23.3 ps     48.3 ps, 21.7 ps
Clock skew                          48.9 ps              46.3 ps
Cells placed (without fill, taps)   111,971              113,757
Cell area                           17,673 um2           17,849 um2
Wire length                         1,561,678 um         1,637,175 um
Synthesized cells                   91,550               92,648
Power (workload, TT)                202.1 mW             200.6 mW
Static drop, VDD and VSS            1.77 %, 1.71 %       1.77 %, 1.71 %
==================================  ===================  ===================

The frozen check counts 2,197 cells added, 411 removed, 120 resized, 59 moved and 7,293 nets
rerouted, and holds ports, pins, pin order, the outline and the clock tree (the 42 new flops listed
as its exception). These groups passed: lock, design, size, structure, crossings, frozen,
placement, equiv (against the resynthesized patched RTL), rtl (against the patched RTL), macros,
grid, routing, lvs, corners, parasitics, slack (both modes at SS, TT and FF), clocks, electrical,
sdc, constrained and exceptions. The project's checks on the ECO layout passed: the 51 layout
items (densest matrix-control bin 0.69 against the 0.70 limit), the four-state reset run on the
routed netlist with ``+zeroize``, and the abstract check against the frozen abstract (12 of 12:
pins, outline, SRAM places, the open keep-out).

Power, the static drop, the gate-level runs and DRC were judged last, each in a run of its own::

    PASS  power        4 of 4 items passed, 1741 s
    PASS  ir           2 of 2 items passed, 3015 s
    PASS  gatesim      24 of 24 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 5758 s
            note: the deck ran on 279 of the die's 1394 windows; --seed draws others

The worst drop is still at the polynomial SRAM (12.4 mV on VDD), as in the frozen layout. The DRC
run took the default draw of windows only, not the further seeds that the frozen layout had.

The gate-level runs are the bench on the synthesized and the final netlist, from three random
starts and from all ones, 48 runs each, and all 96 passed. Only the goals were not judged in one
run, since that group needs the bench's and the placement's figures in the same run. Their figures
were measured in separate runs and lie within the bounds: the zeroization time of 2,052 cycles
(run eco-bench, at most 2,100), the pivot pass of 1,036 cycles and the batch of 256 (eco-bench),
and the die of 134,075.7 um2 (placement, at most 134,076). Coverage and mutants ran on the ECO's
sources in run eco-bench. The scan shift on the ECO's final netlist passed: 16 chains of 1,474 or
1,475 flops shift their pattern intact, and the equivalence checker proves that netlist equal to
the patched RTL in 53 s (``make eco-equiv``).

Later: one whole run
--------------------

Run release-1 (``runs/release-1.rst``) rebuilt this ECO from a clean clone of commit 7c4230c to a
byte-identical DEF and netlist and judged it in one whole ``signoff run signoff/kgen_eco.toml
--release``: SIGNOFF PASS, 30 checks, the goals included (zeroization 2,052 cycles, at most 2,100).
Its power is counted over the key alone from commit 45a7083 on (202.5 mW against 200.6 mW above).
