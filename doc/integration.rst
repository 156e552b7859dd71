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
frozen design and the zeroization ECO each get a full set, the ECO's from its own routed folder once
it is built. The ECO keeps the outline, pins and macro placement of the frozen abstract, so the top's
floorplan stays valid when its views replace the frozen ones. The README gives the sign-off status
of the database that the views come from. Logs and intermediate files stay in ``views/work/`` and
are not handed off.

=====================  ==========================================  ====================================
View                   File                                        Content
=====================  ==========================================  ====================================
layout                 ``kgen.gds``                                routed layout with the cells' own
                                                                   layouts
netlist                ``kgen.v``                                  routed netlist, scan chains stitched
constraints            ``func_slow.sdc``, ``func_typical.sdc``,    one SDC a mode and corner, with the
                       ``func_fast.sdc``, ``shift_slow.sdc``,      port budgets as numbers
                       ``shift_typical.sdc``, ``shift_fast.sdc``
abstract               ``kgen.lef``                                outline, pins, supply pins, routing
                                                                   obstructions, the keep-out left open
timing                 ``kgen_slow.lib``, ``kgen_typical.lib``,    one Liberty model a corner, from the
                       ``kgen_fast.lib``                           routed parasitics
parasitics             ``kgen.spef``                               for flat timing of the top
=====================  ==========================================  ====================================

The 21 SRAMs stay black boxes in the GDS, named by their macro (``fakeram7_256x256`` and the others
in the specification's memory table), so the top merges their layouts in with its own. The SRAM
Liberty models exist for the typical corner only, so the SRAM arcs inside the slow and fast timing
models are derated estimates.

Each timing model and each SDC belongs to one corner, and a timing session should load one corner
only. With several corners loaded, the timer mixes their clock arrivals, so that the fast model
would carry the slow clock-to-output and hide hold misses at the top.

Mode constraints
----------------

The block's own constraints count every port budget from the mean clock arrival at its port
registers, which only a timer that sees the built clock trees can find, and they ask a procedure of
the sign-off command for it. The hand-off SDCs need neither. At each corner we take the register
whose clock arrival is nearest the mean, time the routed and extracted block, and write that
register's early and late arrival into the SDC as numbers. Each input delay adds the late arrival to
its ``-max`` and the early one to its ``-min``, and each output delay has the early arrival taken
off its ``-max`` and the late one off its ``-min``. The clocks, uncertainties, case analysis,
derates, driving cell, load and the reset exceptions with their reasons are those of the mode.

For the frozen layout the arrivals are the same in both modes.

=======  =============================  =============================
Corner   ``core_clk`` early, late (ps)  ``ctrl_clk`` early, late (ps)
=======  =============================  =============================
slow     399.5, 464.7                   427.3, 482.7
typical  298.7, 340.4                   314.7, 355.0
fast     238.9, 275.0                   248.7, 279.8
=======  =============================  =============================

At the slow corner, for example, data on ``s_axis_tdata`` may thus reach the block's pin up to
994.7 ps after the ``core_clk`` edge at its pin (530 + 464.7 ps). The arrivals are those of the
version 1.3 frozen layout (runs record-1.3); release 1.2's were about 50 ps earlier at the slow
corner (351.3 and 403.6 ps for ``core_clk``), because its ``core_clk`` tree has 11 levels where
version 1.3's has 13.

Timed with the block's netlist and parasitics, the hand-off SDCs give the slack of the block's own
constraints on every path from an input port, to within 0.5 ps. Paths to output ports come out
worse, by up to 53 ps at the slow corner and 31 ps at the fast one. The block's own constraints
measure an output delay from a register inside the block, and the timer then credits the clock
buffers that this register shares with the launching one, or takes its arrival on the side that
favours the path. A register at the top that captures the output gets neither, so the hand-off
numbers (early arrival for setup, late arrival for hold) are the budget that the top should plan
with.

Keep-out in the abstract
------------------------

The abstract leaves the monitor's corner open (36 x 36 um from the north and east edges), with no
obstruction on M1 to M5 or on the vias below M6, so that the top can place and wire the monitor
there. The router's abstract blocks the corner, because it turns the block's own routing blockages
over the keep-out into obstructions and merges nearby shapes into them. The corner is therefore cut
out of those obstructions afterwards, but only where the routed DEF has no shape below M6 in it. Any
such shape would stay an obstruction of its own. The obstructions on M6 and above remain, as do the
pins on the west and south edges. The outline stays the full rectangle, because the kit's technology
LEF has no overlap layer for a notched one, so the top places the monitor there as a fixed instance
that overlaps the block.

``make abstract-check`` holds the ECO's abstract to the frozen one (name, direction, layer, shape and
place of every pin, and the outline) and its DEF to the frozen SRAM placement (place and orientation
of each instance), and checks that both abstracts leave the corner open. ``make abstract-check-case``
shows it failing on a moved pin, an obstruction in the corner and a mirrored SRAM.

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

Zeroization ECO
===============

The ECO version of the block adds zeroization and changes nothing else that the top sees in its
views. The ports, the outline, every pin's layer, shape and place, the SRAM placement, the keep-out
and the supply straps are those of the frozen abstract, and ``make abstract-check`` holds the ECO's
abstract to them. The clocks, port budgets, reset pulses and the hand-off files are the same kind,
written from the ECO database into its own views folder.

What software and the top see change is in the interface document (STATUS, Zeroization):

* STATUS gains ZEROIZED (bit 5), ZEROIZE_ERROR (bit 6) and ZEROIZE_CHECKED (bit 7).
* After every candidate and at every core reset the block writes zeros to its 20 key-material SRAMs
  in 2,048 core cycles and then reads them back in 2,050 more. A START is refused with SLVERR until
  ZEROIZED is 1, and one written during the read-back is held until the read-back ends. A host that
  used to write START as soon as a candidate ended must now wait for ZEROIZED, or for
  ZEROIZE_CHECKED if it wants the read-back's verdict first.

Release 1.2 (run release-1.2, commit 776bbc2) changes the layout flow alone, for area: hold is
repaired once, on the routed database, and the ECO layout's 6,366 hold buffers of release 1.1 become
2,194 (``runs/hold-cause.rst``, ``runs/hold-recovery-1.2.rst``). The RTL, the registers, the ports and every pin are release 1.1's,
and the 1.2 ECO abstract passes the abstract check against release 1.1's (outline, pins, keep-out and
SRAM places), so a top floorplanned with the 1.1 abstract stays valid. What the top sees change is in
the views written again from the new routed databases: the netlist (other buffer instances and
names), the SPEF, the GDS, and the Liberty models and stand-alone SDCs, whose clock arrivals and
port timing move by a few picoseconds. Inside the block, hold at FF is +1.7 ps at sign-off (run
release-1.2; release 1.1: +10.1 ps) and setup at SS +73.2 ps (+97.2 ps). A top that times the
block flat, with its netlist and SPEF, therefore has about 2 ps of hold in hand inside the block at
FF where it had 10; a top that takes the Liberty models should take the 1.2 models with the 1.2
netlist. The RTL change that the specification lists under RTL freeze came after release 1.2, so the
1.2 views do not have it.

Version 1.3 (runs record-1.3 and eco-record-1.3) is built from that change: the frozen layout is
made anew from the mended RTL, and the zeroization ECO again on it. The outline, every pin, the
keep-out and the SRAM places are unchanged, and the 1.3 ECO abstract passes the abstract check
against release 1.2's ECO abstract (built from commit 12f56d7 in a folder of its own). What the top
sees change:

* ``s_axis_tready`` and ``m_axis_tvalid``, with ``m_axis_tdata`` and ``m_axis_tlast``, are 0 from
  the first cycle of a core reset, and ``s_axil_bvalid`` and ``s_axil_rvalid``, with their data and
  responses, and ``irq`` from the first cycle of a control reset (interface, Resets). These outputs
  now pass one gate after their register, so their clock-to-output in the timing models is a gate
  longer.
* ELIM_CYCLES and PRODUCT_CYCLES keep the last phase's count through the next phase of their kind
  (interface, Read-only registers).
* Every view is written again: netlist, SPEF, GDS, timing models and SDCs. The ``core_clk`` tree is
  deeper than release 1.2's, so the arrivals in the SDCs are later, as above.

Release 1.1 of the ECO changes the following against release 1.0. No port, register or bit is added
or removed, and the abstract is the same.

* The sweep runs while ``core_rst_n`` is held low, so every SRAM address is zero within 2,051 core
  cycles of the first edge that samples the pin low, however long the reset lasts (2,052 where a
  control reset overlaps it). Release 1.0 counted the bound from the release. The core clock must
  run during a core reset.
* After a core reset, ZEROIZED is set when the sweep ends, and at once (edge R + 3) where the sweep
  ended during the reset, so a long tamper reset leaves the block ready sooner than in release 1.0.
  Where the control reset was asserted during the core reset, as at power-up, the block writes every
  address once more after the release and sets ZEROIZED on edge R + 2,051.
* ``ctrl_rst_n`` gains a second load, a two-flop synchronizer in the core clock domain, with the
  same one-core-period bound from the pin as the first (constraints, resets). At power-up both reset
  pins must be low together.
* A format error ends the candidate three core edges after the bad beat, with FORMAT_ERROR, its
  event and BUSY = 0, while ``s_axis_tready`` stays in the load's pattern until the frame's ``tlast``
  has been taken and dropped. The DMA may stall the rest of a bad frame for any time: nothing of it
  is written, and a START accepted meanwhile is held until the frame's end. Release 1.0 ended the
  candidate at ``tlast``.
