=========================
Kanab-KGEN design review
=========================

The plan was reviewed before design work by working concrete cases through the requirements and the
plan, recomputing its budgets and looking for the design's own hazards. Each row is a fault shown by
a failing case, and the plan was changed as the row says. Rows R1 to R13 come from the first review,
and Z1 to Z3 from a second reading of the plan. C1 and C2 review two changes that came with the RTL,
the lane's parity by selects and the cell count. E1 to E12 come from a review of the zeroization
design (the specification's Zeroization section and the interface document) before its RTL was
written, by a reviewer who had no part in it. F1 to F9 come from the same kind of review of release
1.1's change to it, the sweep during a held core reset and from a format error's bad beat, before
that RTL was written; E1 and E5, which release 1.0 left as limitations, have their release 1.1 fix in
their rows. J1 and J2 come from the analysis of release 1.1's hold buffers (``runs/hold-cause.rst``),
read against sign-off's reports by a reviewer who had no part in it, before release 1.2's layouts.

Testbench runs are named by their ``+test=`` name (workload, retry, format, backpressure, resets,
regs), and flow runs by their stage. "The zeroization bench" means the runs that the ECO's testbench
patch adds, and "the ECO stage" the layout ECO on the frozen database.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A lane's read and write meet on the single-port tile. With R0 to R3 and the write one cycle
       each, column c is written four cycles after its read, in the read slot of column c + 2, which
       gives 254 clashes per tile and pass.
     - high
     - The write register holds w' one more cycle, so a column is written at read + 5. Reads take
       even cycles and writes odd ones, and the pass stays at 1,036 cycles.
     - The SRAM wrapper's assertion that no cycle both reads and writes, in every run. The workload
       run compares the key with the model and prints the pass length.
   * - R2
     - The staging SRAM overruns under back-pressure. A check for six free words ignores the previous
       batch's drain in flight, so with ``m_axis_tready`` low from the product start, batch 10 starts
       with 10 free words, its drain finds 4 and overwrites unread words of column 0.
     - medium
     - A batch reserves its six words when it starts, and waits until six words are free after all
       earlier reservations.
     - The backpressure run, which holds ``m_axis_tready`` low for over 3,000 cycles at the product
       start and in mid-key, and compares the whole key.
   * - R3
     - A polynomial beat carries three coefficients, but the 64x21 SRAM takes one write a cycle, and
       the unused fields of beat 22 would wrap onto g_0 and g_1.
     - low
     - ``s_axis_tready`` is low for two cycles after each polynomial beat, and fields 1 and 2 of beat
       22 are not written.
     - The workload run, with ``tvalid`` always high and noise in the unused fields. Its input
       monitor checks the ``tready`` pattern, and the key is compared.
   * - R4
     - A core reset skips zeroization, and no reset value of the completion bit works. A value of
       "done" lets a START right after a mid-candidate reset run on leftover key material, and "not
       done" deadlocks after power-on.
     - high
     - The zeroizer resets into its sweeping state, the bit reads 0 until that sweep ends, and the
       sequencer ignores a start while the zeroizer sweeps.
     - The zeroization testbench: a core reset at a random point of a candidate and of a sweep, then
       a START in the first cycle after the reset, which must be refused.
   * - R5
     - Clock-gated units never see the synchronous reset. With the gate's enable at 0 at power-up or
       during the reset, the gated registers get no edge, and a stale valid or counter survives (a
       stray ``m_axis_tvalid``, a wrong fill timing).
     - high
     - Every clock gate is forced open while its domain's synchronized reset is asserted. The minimum
       reset lengths (16 core cycles, 8 control cycles) are derived in the specification.
     - The resets run (a core reset during the elimination, while the slices are gated). The
       four-state simulation after reset with no unknown control output. Netlist simulation from
       random and all-ones start states.
   * - R6
     - The zeroization is visible at no port. The next candidate overwrites every address before
       reading it, so a zeroizer whose write enable is stuck at 0 gives the same port traffic, its
       mutants survive and the bound cannot be shown.
     - medium
     - A read-back pass after the write sweep ORs every word into a sticky STATUS error bit.
     - The zeroization testbench checks the error bit and times the completion bit against 2,100
       cycles, and mutants are placed in the zeroizer.
   * - R7
     - Scan-shift hold is never repaired. With ``scan_en`` held at 0 no shift path gets hold repair,
       and with it held at 1 the ICG passes no edge in STA, so the gated registers are unclocked in the
       flow. ASAP7 scan elsewhere took about 800 hold buffers per 2,900 flops.
     - medium
     - The flow reads one SDC with ``scan_en`` left free, and sign-off reads the two mode SDCs with
       their case analysis. Shift hold buffers are budgeted in the cell count.
     - Sign-off timing in shift mode at the fast corner, and the scan shift simulation through all 16
       chains.
   * - R8
     - LANES = 2 cannot be built in this floorplan. A lane's third tile lies in another channel, so
       about 1,280 wires per band would cross abutting macros, where only M6 runs horizontally (1,312
       tracks).
     - medium
     - The floorplan builds 3 or 6 lanes. LANES is set to whichever comes nearer 48,000 cells after
       the first synthesis, and 2 would need another floorplan.
     - The first synthesis run and its record of the choice.
   * - R9
     - The cell estimate was too low. Counted per bit at minimum gates, the lanes, mask units and
       product slices alone come to about 57,600 cells, and with hold and tree buffers about 65,000.
       The first 10,000 um2 were already taken by 25,000 scan flops at 0.3645 um2.
     - high
     - The estimate is restated per unit (about 60,000 cells, 14,000 um2), and the outline is sized
       from the synthesized area at RTL freeze.
     - The first synthesis run (cell count and area), and the outline at RTL freeze.
   * - R10
     - The lane channels are too dense. Channels of 27.5 um would be 62% full before scan growth and
       67 to 77% after, with no room left for the ECO.
     - medium
     - The band stack tops out at the keep-out's lower edge, so the east tile column runs to the core
       edge below the keep-out, and the channels widen to about 42 um.
     - The floorplan check's density per channel, and the global-route overflow of the placement run.
   * - R11
     - Every SRAM input misses hold at the fast corner, 50 ps of hold plus 8 ps of uncertainty
       against about 35 ps of flop clock-to-output, on 5,133 input pins.
     - medium
     - The SRAM clock pins are tapped about 60 ps ahead of the registers that drive them. The write
       paths have the slack.
     - Hold at the fast corner in sign-off after the clock tree, and the hold-buffer count of the
       clock-tree and routing runs.
   * - R12
     - The grid was sized on macro power alone. Cells and clock add 30 to 40 mW, which takes a grid
       sized for 21 mV at 114 mW to about 4%.
     - medium
     - The straps are derived for 160 mW, and the drop is judged at the typical corner with the
       workload's power.
     - The sign-off IR check on the routed layout.
   * - R13
     - A mirrored macro has its clock pin at the top right, not the top left.
     - low
     - The plan names the top corner of the pin edge, and the scripts find pins by query.
     - The floorplan check's macro orientation and pin-edge rows.
   * - Z1
     - Zeroization completion is reported about 2,048 cycles before a START can be accepted. The
       write sweep ends and the bit is set, but START is refused until the read-back ends, so a host
       that waits for the bit still gets SLVERR.
     - medium
     - The completion bit is set when the write sweep ends. A START accepted after it is held through
       the read-back and runs when the read-back ends.
     - The zeroization testbench.
   * - Z2
     - A frame dropped for a format error would leave g and the support in their SRAMs with no
       candidate end, so no sweep would follow.
     - high
     - A format error discards the frame through ``tlast`` and ends the candidate as aborted, so the
       sweep follows as after any other end.
     - The format run now (the candidate ends with FORMAT_ERROR and one event), and the zeroization
       testbench later.
   * - Z3
     - Start and end events crossing between the clock domains with no handshake can be lost, and a
       START during a core reset could be accepted by the register file but never seen by the core.
     - high
     - Four-phase request and acknowledge levels for the start and for each event, and START refused
       with SLVERR while the core is in reset.
     - The resets run (a reset in each cycle of the start and event transfers) and the regs run.
   * - E1
     - A core reset holds the SRAMs' contents until it is released, because the datapath that
       writes them is itself in reset. The sweep starts on the release, so for a reset pulse of L
       cycles every address is zero L + 2,049 cycles after the candidate was abandoned, within
       2,100 only for L up to 53. A reset held for 1 ms keeps g, the support and A for that long.
     - high
     - Release 1.0 made no change and listed the case as a limitation. Release 1.1: the zeroizer,
       the column bus valid flops and the tile write enables work during a core reset, and the sweep
       writes one pending address a cycle from the top of its interval while the reset is held and
       from the bottom after it, so every address is zero 2,050 cycles after the first edge that
       samples the pin low, for a reset of any length.
     - The zeroization bench: core resets of 16, 100, 2,100 and 10,000 cycles in mid-load and
       mid-sweep (zeroize runs), mid-elimination (resets runs, and the zeroize run for 10,000) and
       mid-product (retry run, and the backpressure run for 10,000), checked in the SRAM models
       while the reset is held. The model's tests sweep the reset's length and position.
   * - E2
     - The review counted the last writes of a failed pass in sweep cycles 1 and 3, where lane 0
       starts shifting fill word 0 into its write register while that register still drives the
       pass's last write (tile 3, address 255). If the hold of the write register won over the fill
       word, band 0 of tiles 0 and 3 would be written with stale bits and only the read-back would
       see it. A run of the frozen RTL puts those writes in cycles 0 and 2, one cycle earlier, which
       leaves no margin either.
     - medium
     - The matrix stream leaves the zeroizer two cycles later (word n in sweep cycle n + 2), so its
       writes run from cycle 16 to 1,575, still before the support SRAM ends, and the last pass write
       is two cycles clear of the first zero shift.
     - The zeroization bench: rank failures at pivots 0 and 41 with every address zero when
       ZEROIZED rises and ZEROIZE_ERROR still 0 after the read-back.
   * - E3
     - The specification and the interface disagree on the edge at which BUSY falls against the
       result bit, so a bench written from one fails against the other.
     - medium
     - Both documents give the order of the frozen design: the result bit one core cycle before the
       acknowledge falls. Edge E is the result-bit edge.
     - The regs and retry runs, and the zeroization bench's timing from the result bit.
   * - E4
     - ZEROIZED rises before the read-back has read a word, and no STATUS bit shows when the
       read-back has ended, so a host cannot act on ZEROIZE_ERROR before a held START runs.
     - medium
     - STATUS.ZEROIZE_CHECKED (bit 7) is set when the read-back ends and cleared with ZEROIZED. A
       held START still runs after the read-back; a host that wants the verdict first waits for
       ZEROIZE_CHECKED and reads ZEROIZE_ERROR before it writes START.
     - The zeroization bench: the bit's rise after the read-back, and an injected nonzero word.
   * - E5
     - A frame with a format error is swept only after its tlast beat. A DMA that stalls in mid-frame
       after a bad beat keeps g and part of the support in the SRAMs for as long as it stalls.
     - medium
     - Release 1.0 made no change and listed the case as a limitation. Release 1.1: the loader raises
       its error at the bad beat, so the candidate ends and the sweep starts three edges after it,
       and the loader drops the rest of the frame through tlast with no SRAM write, while the
       sequencer takes no start.
     - The retry run: format errors in the polynomial and the support part with the source stalled
       10,000 cycles after the bad beat, a START held and a control reset during the drop, and the
       next frame taken whole (it fails at its pivot as it should). The format runs time the end
       from the bad beat.
   * - E6
     - The read-back reuses the pivot-read command, which also loads the pivot registers, searches
       and can raise the rank-failure flag, 256 times while the sequencer is idle. The text does not
       say that nothing of this reaches FAIL_PIVOT, the events or the result bits, nor that a lane's
       read path ORs its tiles.
     - medium
     - The specification states which registers the read-back command loads and that the
       rank-failure flag and the events act only in pass states, and that a lane's read path is an
       AND-OR over the tiles' delayed read enables.
     - The zeroization bench: FAIL_PIVOT, IRQ_STATUS and the result bits unchanged across a sweep
       after a key.
   * - E7
     - The zeroizer's new flops were not placed in the scan chains, which must stay 16 and balanced.
     - medium
     - The ECO stage swaps new flops to scan flops and stitches them into the chains, keeping the
       16 chains within one flop of each other, and the scan shift runs on the ECO netlist.
     - The scan-shift check on the ECO netlist.
   * - E8
     - The interface's row for a START that meets a core reset judged CORE_RESET and BUSY only, and
       the worked example named a core edge for a START that the control clock samples.
     - low
     - The row adds ZEROIZED and its SLVERR outcome, and the example names the first control edge
       after the core edge.
     - The regs and resets runs.
   * - E9
     - The read-back text gave each lane two tiles, which holds only with three lanes.
     - low
     - The text says "the tiles of each lane".
     - None needed (wording).
   * - E10
     - Registers outside the SRAMs keep candidate data after a sweep (the input stream register,
       the evaluator's terms, the pivot registers), which the security review cannot see from the
       text.
     - low
     - The requirement names the SRAMs only. The specification lists what each such register keeps
       after a sweep.
     - None (documentation).
   * - E11
     - The text did not say whether the column bus stages sit behind the evaluator's clock gate,
       which would stop the zeroizer's words while that gate is closed.
     - low
     - The specification states that the bus stages are not gated.
     - The zeroization bench (every matrix address zero after each kind of end).
   * - E12
     - PRODUCT_CYCLES can pass 2^32 under long back-pressure, and the interface does not say whether
       it wraps.
     - low
     - The interface states that the counter wraps, as the frozen design does.
     - None (documentation).
   * - F1
     - In the first draft of the 1.1 plan a control reset seen during a core reset made the core
       start a fresh sweep from address 0 at the release. A retry ends at E, the sweep has written
       0..1,000 when both pins go low at E + 1,000 for 16 cycles, and the fresh sweep from E + 1,018
       writes address 2,031 only on edge E + 3,050, 950 cycles past the bound. The matrix misses it
       the same way.
     - high
     - A restart keeps the pending interval first, in its order, and writes the rest of the circle
       after it, with a known count of 2,048 writes, so no pending address is delayed and ZEROIZED
       still follows a whole sweep after a power-up.
     - The model's tests (control reset overlapping a core reset in mid-sweep, every address zero by
       E + 2,049) and the zeroize runs' core resets with a control reset in their sweep.
   * - F2
     - A core reset alone from a random power-up state (HELD, or SWEEP with random pointers) had no
       stated outcome: ZEROIZED can be set after a partial sweep, and the read-back then sets
       ZEROIZE_ERROR from the power-up contents.
     - medium
     - The interface states the outcome and that a power-up asserts both pins. HELD seen without
       the reset's copy, which only a power-up gives, starts a fresh sweep.
     - The zeroize runs from a random start of the design's flops and SRAM models, whose restart
       found that a random size left support words unwritten (647 in one run); the restart now
       takes the size from the pointers. The case of the core reset alone is stated, not tested for
       a clean verdict.
   * - F3
     - The interface's abandonment table numbered the last beat 1,184 where the frame format
       numbers it 1,185.
     - medium
     - Numbered 1,185 as in the frame format.
     - The format runs (early and missing tlast).
   * - F4
     - The bound for a held START (taken within 2,050 cycles of the read-back's end) ignores a drop:
       a START held during a 10,000-cycle stall after a bad beat is taken only after the tlast.
     - medium
     - The interface gives the take as the later of the read-back's end and the drop's end, and the
       tready rise from the take.
     - The retry run: a START held through the drop, taken on edge T + 2.
   * - F5
     - The interface's Format errors section still ended the candidate after the tlast, so a bench
       written from it expects BUSY and no event until the frame ends.
     - medium
     - It now ends the candidate three edges after the bad beat and drops the rest after that.
     - The format runs, timed from the bad beat.
   * - F6
     - The edge at which tready falls after a tlast was not stated, so a loader built from the text
       could take the next frame's first beat with the dropped frame.
     - medium
     - tready is formed from the registered beat and falls in the cycle after the edge that takes a
       beat with tlast; stated in both documents.
     - The format runs and the zeroization bench's next-frame case, whose key is compared.
   * - F7
     - The documents did not say that the lanes' tile address flops work during a core reset. Were
       they reset, every fill write under a held reset would go to address 0.
     - medium
     - Stated: those flops have no reset and take the bus column, because the command and
       elimination flops that select another address are cleared by the reset.
     - The zeroization bench: every matrix address checked while a 10,000-cycle reset is held.
   * - F8
     - The flop count and the cost table were release 1.0's.
     - low
     - Recounted from the 1.1 design, and synthesis rerun for the cost table.
     - The ECO's synthesis run.
   * - F9
     - Wording: the HELD case's length condition held only for a fresh sweep, the held START row
       gave only E + 4,099, a row dropped a held START in a sweep where none can be held, and the
       frozen design's note named two bits where three read 0.
     - low
     - Each corrected in the interface.
     - None needed (wording).
   * - J1
     - Hold repair inserts far more buffers than the routed layout needs: release 1.1's frozen
       layout carries 6,328 and the ECO layout 6,366, of which 3,481 and 3,575 are unneeded at FF by
       the count of J2 at a 12 ps margin. The clock-tree stage inserted 2,416, the global-route stage
       3,337 and the routed stage 575, and left the ends they repaired with median slacks of 20 to
       36 ps on their own wires against margins of 10 and 5 ps: the router's hold repair pads ends
       that already meet its margin, and each stage padded on top of the last. Estimates before
       routing read hold within 7 to 37 ps of sign-off's extraction at the tails, and a repair on them
       picks the ends they read too low. The review found the causal text overstated (the selection
       effect, setup repair resizing between hold repairs, and scan order across clock-gate domains
       were not isolated), the 12 ps margin one layout's worst case with 0.5 ps to spare and of
       unknown mechanism, the padding option in an uncommitted hook that a missing hook would drop
       silently, no stage check of hold after the final extraction, and seven figures misquoted.
     - medium
     - Hold is repaired once, on the routed database's extraction (the one within -2.8 to +7.4 ps of
       sign-off's at p1 and p99, 11.5 ps at worst), only at the ends that miss a 12 ps margin taken
       from that measurement; the clock-tree and global-route stages, and the ECO's global-route
       stage, repair setup only. The constraints are read again after extraction, so that input
       port budgets take sign-off's reference registers. The routed stages fail without the option
       that stops padding, and when the final extraction reads under 11.8 ps of hold (the worst
       disagreement measured on the 1.1 and 1.2 layouts). The ECO's
       routed stage also removes the frozen hold buffers that its change left unneeded, by J2's
       count, and repairs again any end that this takes below the margin. The record was corrected
       and its limits stated; the margin is re-measured on the 1.2 layouts. Scan order across
       clock-gate domains is left as it is.
     - Run hold-cause-1.1 (``runs/hold-cause.rst``), the 1.2 layouts' count and ``make hold-cause``
       on them, and sign-off of release 1.2 at every corner in both modes.
   * - J2
     - The hold-buffer count overstates: it credited each chain on a path with the path's whole
       slack, and removing all the buffers it counted left -3.4 ps (frozen) and -3.9 ps (ECO) of hold
       at FF, so it cannot judge a recovery. The review added that the new count judges on the
       flow's extraction (so at 10 ps a counted buffer may leave sign-off near -1.5 ps), that its bad
       case forces a buffer far over its spare (a smoke test of the failure path), and that the wire
       model of its removal test was not shown.
     - medium
     - Count by removal: each buffer's delay, from its driver's output to its loads, is charged to
       every endpoint in its fan-out, and a buffer is counted only while all of them keep the margin;
       then all counted buffers are removed at once and every endpoint timed again, a joined net
       keeping only its input net's extracted wires. An endpoint that lost the margin fails the
       round and its buffers are left out of the next. Figures are given at the flow's margin, 12 ps.
     - ``make hold-buffers`` and ``make eco-hold-buffers`` (the bad case, a needed buffer forced
       onto the list, is rejected in every run); run hold-cause-1.1 for release 1.1's figures.
   * - C1
     - The lane forms b with two 256:1 selects per band, at p mod 256 and q mod 256, in place of an
       AND with a 768-bit mask and a 256-input XOR tree, and only mask unit 0 searches for q. Worked
       case: pass 255 with v[255] = 0 and the first one below in row 300, so q = 300 and the add flag
       is set, and a word with ones in rows 5, 255 and 300. The plan's m = onehot(255) | onehot(300)
       gives b = parity(w & m) = 0. The lane takes w[p] = 1 from bit 255 of band 0 and w[q] = 1 from
       bit 44 of band 1, so b = 0, and R3 clears row 255 and keeps rows 5 and 300, the same word. Two
       hazards were traced: a bit taken from the wrong band, because the other bands' selects pick rows
       44, 511, 556 and 767, and a new p or q reaching the last words of the previous pass.
     - none
     - No fault found. R2 takes w[p] from band p[9:8] and w[q] from band q[9:8]. The new p reaches
       the lanes in cycle 3 and q in cycle 12, after the previous pass's last word has left R2
       (cycle 0) and R3 (cycle 1), and the channel copy of v changes only in cycle 6.
     - The workload run compares the whole key with the model. During RTL bring-up the matrix after
       the fill and after pass 300 was compared word for word with the model's dump
       (``kgen_model.py --after-pass``), and full keys with three, six and two lanes with the model's
       key. These bring-up checks are not part of the testbench.
   * - C2
     - Synthesis gives 91,571 cells with three lanes against about 48,000 planned and 60,000
       estimated per bit (120,167 with six lanes, and 120,407 and 158,571 on the first RTL draft).
       The 23,551 flops agree with the estimate, and the rest is about twice as large.
     - medium
     - No padding or cut. The only usable flops, DFFHQN and its scan twin SDFH, have a QN output and
       no enable pin, so each register needs an inverter or an inverting gate (11,912 inverters) and a
       multiplexer wherever it holds its value. LANES stays at 3, the nearer count. The
       specification's ceiling for the synthesized netlist is 1.5 times 96,000 cells. The outline is
       sized from the synthesized area (14,071 um2 of cells, near the 14,000 um2 estimate), so the
       floorplan holds.
     - The synthesis runs and their record, the sign-off cell count, and the placement run (53% at
       the floorplan, 55% after placement).
