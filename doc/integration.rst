==============================
Kanab-KGEN integration notes
==============================

``kgen`` is hardened flat in ASAP7 and placed in the HSM top as a hard macro with 21 SRAMs inside.
It runs on a 1.176 ns core clock and a 2.352 ns control clock, takes candidates on one AXI4-Stream
and gives keys on another, and is controlled over AXI4-Lite. Its behaviour at the ports is in the
interface document (doc/interface.rst) and its design in the specification (doc/spec.rst).

Hand-off views
==============

Each view is written from the routed database by ``make views`` into ``build/backend/views/``. The
frozen design and the zeroization ECO each get a full set, the ECO's once it is built. The ECO keeps
the outline, pins and macro placement of the frozen abstract, so the top's floorplan stays valid
when its views replace the frozen ones. The README gives the sign-off status of the database that
the views come from.

=====================  ==========================================  ====================================
View                   File                                        Content
=====================  ==========================================  ====================================
layout                 ``kgen.gds``                                routed layout with the cells' own
                                                                   layouts
netlist                ``kgen.v``                                  routed netlist, scan chains stitched
constraints            ``func.sdc``, ``shift.sdc``                 one SDC a mode
abstract               ``kgen.lef``                                outline, pins, supply pins, routing
                                                                   obstructions and the keep-out
timing                 ``kgen_slow.lib``, ``kgen_typical.lib``,    one Liberty model a corner, from the
                       ``kgen_fast.lib``                           routed parasitics
parasitics             ``kgen.spef``                               for flat timing of the top
=====================  ==========================================  ====================================

The 21 SRAMs stay black boxes in the GDS, named by their macro (``fakeram7_256x256`` and the others
in the specification's memory table), so the top merges their layouts in with its own. The SRAM
Liberty models exist for the typical corner only, so the SRAM arcs inside the slow and fast timing
models are derated estimates. Both mode SDCs take their port budgets from the mean clock arrival at
the block's port registers through a Tcl procedure that the sign-off command installs, so a session
that reads them must be able to source it.

Outline and pins
================

The outline is a rectangle with a width to height ratio of 1.2, sized from the synthesized area and
fixed at RTL freeze at 401.112 x 334.26 um. The abstract is the reference. The block uses M1 to M7 for signals and M8 and M9 for its supply over its whole area, so
the top routes nothing across it.

All pins are on the west and south edges, 0.024 um wide and 0.192 um deep. Within each span they are
spread evenly in the order given, bits in increasing order. West pins run from south to north and
south pins from west to east, with their spans measured from the west edge of the die. The north and
east edges have no pins.

=====  =====  ======================================  ==============================================
Edge   Layer  Span                                    Pins, in order
=====  =====  ======================================  ==============================================
west   M4     30% to 47% of the die height            ``s_axis_tdata[0..63]``, ``s_axis_tvalid``,
                                                      ``s_axis_tlast``, ``s_axis_tready``
west   M4     49% to 52% of the die height            ``core_rst_n``, ``core_clk``, ``ctrl_clk``,
                                                      ``ctrl_rst_n``
west   M4     60% to 95% of the die height            ``awaddr``, ``awvalid``, ``awready``, ``wdata``,
                                                      ``wstrb``, ``wvalid``, ``wready``, ``bresp``,
                                                      ``bvalid``, ``bready``, ``araddr``, ``arvalid``,
                                                      ``arready``, ``rdata``, ``rresp``, ``rvalid``,
                                                      ``rready``, each with the ``s_axil_`` prefix
south  M5     x = 38 um to 128 um                     ``m_axis_tdata[0..63]``, ``m_axis_tvalid``,
                                                      ``m_axis_tlast``, ``m_axis_tready``
south  M5     x = 140 um to 46 um short of the east   ``irq``, ``scan_en``, then ``scan_in[k]`` and
              edge                                    ``scan_out[k]`` side by side for k = 0..15
=====  =====  ======================================  ==============================================

Each scan chain starts and ends at one place, from ``scan_in[k]`` to ``scan_out[k]`` beside it.

Clocks
======

``core_clk`` has a period of 1.176 ns. ``ctrl_clk`` has 2.352 ns and must be divided by two outside
the block from the root of ``core_clk``, with its rising edges in phase with every second rising
edge of ``core_clk``. The block carries no synchronizers between the two. It times every crossing as
an ordinary 2:1 path with both clocks arriving at their pins at the same time, and it builds its
``ctrl_clk`` tree to the insertion delay of the ``core_clk`` tree. The top must therefore bring the
two pins to equal arrival. Any difference between them comes off the margin of the crossing paths
inside the block, whose hold uncertainty is only 8 ps.

The functional port budgets are the specification's and are measured from the mean clock arrival at
the block's port registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

=======================================  =========  ==================  ==================
Ports                                    Clock      Input delay (ps)    Output delay (ps)
=======================================  =========  ==================  ==================
``s_axis_*``                             core_clk   530                 530
``m_axis_*``                             core_clk   590                 590
``s_axil_*``, ``irq``                    ctrl_clk   940                 940
=======================================  =========  ==================  ==================

In shift mode the tester drives both clock pins at 100 MHz and in phase, ``scan_en`` is 1, and every
port takes 4.0 ns each way, 40% of the tester period. In functional mode ``scan_en`` must be held at 0.

Resets
======

Both resets are active low and asynchronous at the pin, so they may be asserted and released at any
time. Each passes a two-stage synchronizer in its own domain and then acts as a synchronous reset,
so its clock must run for the whole pulse. Either reset may be asserted alone, and the interface
document gives what each does at the ports.

==============  ==========  ===============================  =============
Pin             Domain      Minimum low pulse                Length
==============  ==========  ===============================  =============
``core_rst_n``  core_clk    16 ``core_clk`` cycles           18.8 ns
``ctrl_rst_n``  ctrl_clk    8 ``ctrl_clk`` cycles            18.8 ns
==============  ==========  ===============================  =============

At power-up the block's state is random until both resets have been held for their minimum with
both clocks running. Inside the block each reset pin drives only the first stage of its
synchronizer, within one core period, so the top needs no timing on the reset nets beyond a
glitch-free level.

Keep-out for the monitor
========================

The north-east corner of the block, 36 x 36 um measured from its north and east edges, is kept free
for the chip's voltage-glitch and temperature monitor, which the top places there. The block puts no
cells or macros in it and no wires, supply included, on M1 to M5. Its signal wires on M6 and M7 and
its supply straps on M6 to M9 may cross the area, so the monitor and its wiring must stay on M5 and
below inside it. The block's cells surround the area on the west and south, so the monitor's
connections leave it across the north or east edge.

Supply and IR drop
==================

The block has one supply pair, VDD and VSS, at 0.7 V typical and 0.63 V at the slow corner. Its
supply pins are full-height M9 straps, 1.6 um wide, with one VDD and one VSS strap every 43.2 um.
The block's own grid has no other way in, so the top must connect every strap. The block's grid is
sized for about 160 mW (229 mA), of which the SRAMs draw 114 mW with the workload and the cells and
clocks an estimated 40 mW, and the top's grid should plan for the same.

The static drop of the block, from its M9 pins to its cells, adds to the top's drop from the chip
supply to those pins, and the chip's limit of 3% per rail covers the sum. The block's grid is
derived for about 1.0% in the specification, and the sign-off run measures the block alone against
the full 3% with the block's pins as the feed. That leaves the top whatever the measured block drop
does not use, so the top must budget its own drop to the M9 pins against the block's measured
figure (README, targets table) rather than against 3%. That figure is 1.77% at the polynomial SRAM in
the west strip and at most 1.0% elsewhere, so the top has 1.2% left at the west strip. No check in
this project holds the sum.
