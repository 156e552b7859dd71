======================
Kanab-KGEN interface
======================

This document gives what is seen at the ports and registers of ``kgen``, fully enough to verify the
block from. The design behind it is in the specification (doc/spec.rst).

A host generates a key as follows. It writes START to CTRL, the DMA sends one input frame on
``s_axis``, and the block either streams the key on ``m_axis`` and ends with KEY_DONE, or ends with
RETRY (A is singular) or FORMAT_ERROR (the frame was malformed) and sends nothing. Every end sets one
event in IRQ_STATUS, which can raise ``irq``. The block then clears its memories, and the host sends
the next candidate with a new START once STATUS.ZEROIZED reads 1.

Ports
=====

``kgen`` has one parameter, LANES (2, 3 or 6, default 3), which CONFIG reports.

===================  ====  =====  =====  ============================================================
Port                 Dir   Width  Clock  Description
===================  ====  =====  =====  ============================================================
``core_clk``         in    1             core clock, 1.176 ns
``ctrl_clk``         in    1             control clock, 2.352 ns, rising edges aligned with every
                                         second ``core_clk`` rising edge
``core_rst_n``       in    1             core reset, active low, asynchronous at the pin
``ctrl_rst_n``       in    1             control reset, active low, asynchronous at the pin
``s_axis_tdata``     in    64     core   input stream data
``s_axis_tvalid``    in    1      core   input stream valid
``s_axis_tlast``     in    1      core   last beat of the frame
``s_axis_tready``    out   1      core   input stream ready
``m_axis_tdata``     out   64     core   key stream data
``m_axis_tvalid``    out   1      core   key stream valid
``m_axis_tlast``     out   1      core   last beat of the key
``m_axis_tready``    in    1      core   key stream ready
``s_axil_awaddr``    in    8      ctrl   write address (byte address, bits 1:0 ignored)
``s_axil_awvalid``   in    1      ctrl   write address valid
``s_axil_awready``   out   1      ctrl   write address ready
``s_axil_wdata``     in    32     ctrl   write data
``s_axil_wstrb``     in    4      ctrl   write byte strobes
``s_axil_wvalid``    in    1      ctrl   write data valid
``s_axil_wready``    out   1      ctrl   write data ready
``s_axil_bresp``     out   2      ctrl   write response (OKAY 2'b00, SLVERR 2'b10)
``s_axil_bvalid``    out   1      ctrl   write response valid
``s_axil_bready``    in    1      ctrl   write response ready
``s_axil_araddr``    in    8      ctrl   read address (byte address, bits 1:0 ignored)
``s_axil_arvalid``   in    1      ctrl   read address valid
``s_axil_arready``   out   1      ctrl   read address ready
``s_axil_rdata``     out   32     ctrl   read data
``s_axil_rresp``     out   2      ctrl   read response (OKAY 2'b00, SLVERR 2'b10)
``s_axil_rvalid``    out   1      ctrl   read data valid
``s_axil_rready``    in    1      ctrl   read data ready
``irq``              out   1      ctrl   interrupt, level, active high, from a register masked in a
                                         control reset
``scan_en``          in    1             scan enable, 0 in functional operation
``scan_in``          in    16            scan chain inputs
``scan_out``         out   16            scan chain outputs, tied to 0 until the chains are stitched
===================  ====  =====  =====  ============================================================

The port order in the module header is clocks and resets, ``s_axis_*``, ``m_axis_*``, ``s_axil_*``,
``irq`` and ``scan_*``. The input stream, AXI4-Lite, clocks and resets are on the west edge, and the
output stream, ``irq`` and scan on the south edge.

Outputs are quiet when they carry nothing: ``m_axis_tdata`` and ``m_axis_tlast`` are 0 while
``m_axis_tvalid`` is 0, ``s_axil_rdata`` and ``s_axil_rresp`` are 0 while ``s_axil_rvalid`` is 0, and
``s_axil_bresp`` is 0 while ``s_axil_bvalid`` is 0. These outputs are 0 while their domain is in
reset and the registers behind them are reset, so this holds from the first cycle of their domain's
reset on, whatever the state at power-up.

Input frame
===========

One frame carries one candidate, 1,185 beats. Each beat carries three 12-bit fields in
``tdata[35:0]``, field 0 in bits 11:0, field 1 in bits 23:12 and field 2 in bits 35:24. Bits 63:36 are
reserved and must be 0.

===========  ========================  ===========  ===========  ===========
Beat         Content                   Field 0      Field 1      Field 2
===========  ========================  ===========  ===========  ===========
1..21        polynomial, beat k        g_3(k-1)     g_3(k-1)+1   g_3(k-1)+2
22           polynomial                g_63         ignored      ignored
23..1,184    support, beat 22 + s      a_3(s-1)     a_3(s-1)+1   a_3(s-1)+2
1,185        support                   a_3486       a_3487       ignored
===========  ========================  ===========  ===========  ===========

``tlast`` is set on beat 1,185 only. The leading coefficient g_64 = 1 is implicit. Ignored fields are
not checked, and a well-behaved source sends them as 0.

``s_axis_tready`` is 0 whenever no candidate is loading, so the block takes no beat before START or
after the frame. During the load it follows a fixed pattern: after every polynomial beat it is 0 for
exactly two cycles, because the polynomial SRAM takes one coefficient a cycle, and during the support
beats it stays 1. The source may hold ``tvalid`` low for any number of cycles, and a beat is taken in
a cycle with both ``tvalid`` and ``tready`` high. ``tready`` rises within 200 core cycles of the core's take
of an accepted START, which follows its write response within one core cycle, or comes after the
read-back and the drop of a bad frame for a START held through them (see Zeroization). While a bad
frame is dropped, ``tready`` is high for that frame's beats, which are not loaded.

Format errors
-------------

A frame has a format error when a beat has any of bits 63:36 set, when ``tlast`` comes before beat
1,185, or when beat 1,185 has no ``tlast``. The first such beat is the bad beat. Three edges after
the edge that takes it, the candidate ends with FORMAT_ERROR and one FORMAT_ERROR event, and BUSY
clears one edge later. The loader goes on taking beats in the pattern of the part of the frame they
fall in (polynomial beats with two idle cycles after each, support beats and any beats after beat
1,185 back to back) and drops every beat up to and including the next beat with ``tlast``. A beat
with ``tlast`` ends the frame even when it is itself the bad beat. The next frame needs a new START.
A format error never produces an output beat.

``tready`` falls in the cycle after the edge that takes a beat with ``tlast``, because the loader
forms it from the registered beat, so a beat offered right after a ``tlast`` is never taken with the
frame before it. The same holds at the end of a drop.

Output stream
=============

A full-rank candidate streams the 2,720 key columns in order, 12 beats a column, 32,640 beats in all.
Beat k (0..11) of a column carries rows 64k..64k+63 of that column with row 64k in ``tdata[0]``.
``tlast`` is set on beat 32,640 only. Key column j is A^-1 times column 768 + j of H.

The stream follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is high, it and the data stay until
the beat is taken, and only a core reset withdraws a beat. The key store may hold ``m_axis_tready``
low for any time. The block then stalls its product batches, loses no beat, and resumes at the same
beat. The elimination does not depend on the output stream, so back-pressure only lengthens the
product phase. While ``m_axis_tready`` stays high, the first beats of consecutive column pairs are
exactly 256 core cycles apart.

Registers
=========

The register file is an AXI4-Lite slave with 32-bit registers at byte addresses. Address bits 1:0 are
ignored, and unused bits read 0.

======  ==============  ======  ==========================================================
Offset  Name            Access  Content
======  ==============  ======  ==========================================================
0x00    CTRL            W       START (reads 0)
0x04    STATUS          R       state and result of the last candidate
0x08    IRQ_STATUS      R/W1C   events
0x0C    IRQ_ENABLE      R/W     event enables
0x10    CANDIDATES      R       candidates started since the last core reset
0x14    FAIL_PIVOT      R       pivot of the last rank failure
0x18    ELIM_CYCLES     R       core cycles of the last elimination phase
0x1C    PRODUCT_CYCLES  R       core cycles of the last product phase
0x20    CONFIG          R       lane count and version
======  ==============  ======  ==========================================================

CTRL (0x00)
-----------

====  =====  ===========================================================================
Bit   Name   Description
====  =====  ===========================================================================
0     START  a write with ``wstrb[0]`` = 1 and ``wdata[0]`` = 1 requests a candidate
====  =====  ===========================================================================

START is accepted (OKAY) only when STATUS.BUSY = 0, STATUS.CORE_RESET = 0 and STATUS.ZEROIZED = 1,
all as a STATUS read in the same cycle would return them. Otherwise the write answers SLVERR and has
no effect. A CTRL write with ``wstrb[0]`` = 0 or ``wdata[0]`` = 0 answers OKAY and has no effect.

STATUS (0x04)
-------------

====  ===============  ===========================================================================
Bit   Name             Description
====  ===============  ===========================================================================
0     BUSY             1 from an accepted START until just after the candidate ends (the core is
                       busy, or a start is on its way to the core or still acknowledged by it)
1     KEY_DONE         the last finished candidate produced its key
2     RETRY            the last finished candidate ended with a rank failure
3     FORMAT_ERROR     the last finished candidate ended with a format error
4     CORE_RESET       the core domain's synchronized reset is asserted
5     ZEROIZED         the matrix, support and polynomial SRAMs have been written with zeros since
                       the last candidate was taken or the last core reset
6     ZEROIZE_ERROR    the read-back after a sweep found a bit that was not zero
7     ZEROIZE_CHECKED  the read-back after that sweep has ended
====  ===============  ===========================================================================

KEY_DONE, RETRY and FORMAT_ERROR are set when a candidate ends and cleared when the core takes the
next start, and by a core reset. At most one of them is 1. ZEROIZED and ZEROIZE_CHECKED are cleared
when the core takes a start and by a core reset. ZEROIZED is set when the sweep that follows an end or
a reset has written every address, or on edge R + 3 after a core reset during which that sweep
ended (R is the first edge that samples ``core_rst_n`` high), and ZEROIZE_CHECKED when the read-back after it ends.
ZEROIZE_ERROR is set by a read-back and cleared only by a core reset.

The core takes an accepted START within one core cycle of the edge that writes it, unless the
read-back after a sweep is still running or the rest of a bad frame is still being dropped. Such a
START is held and taken in the cycle after the later of the two ends: at most 2,050 core cycles
later for the read-back, and with no limit for the drop, which lasts until the source sends the
frame's ``tlast`` (see Zeroization). A STATUS read whose address
handshake falls on any edge after the core has taken the start returns BUSY = 1 with the three result
bits and ZEROIZED 0, and CANDIDATES has already counted the new candidate. While a START is held,
STATUS returns BUSY = 1 with the previous result bit and ZEROIZED = 1, and CANDIDATES has not yet
counted it. At the end of a candidate the core sets the result bit one core cycle before it drops its
acknowledge of the start, and BUSY falls with that acknowledge. One STATUS read can therefore return
the result bit with BUSY still 1. The end event reaches IRQ_STATUS only after BUSY has fallen, so a
host that waits for the event, or polls until BUSY = 0, reads a settled STATUS. The event is set in
IRQ_STATUS on the first control edge after the edge E that sets the result bit, or, while the control
domain is in reset, on the first control edge after that domain leaves reset, and ``irq`` follows one
control cycle later. There is no event for ZEROIZED or ZEROIZE_CHECKED, and the host polls STATUS for
them.

IRQ_STATUS (0x08) and IRQ_ENABLE (0x0C)
---------------------------------------

====  ============  =====================================================
Bit   Name          Event
====  ============  =====================================================
0     KEY_DONE      a candidate ended with its key (last beat taken)
1     RETRY         a candidate ended with a rank failure
2     FORMAT_ERROR  a candidate ended with a format error
====  ============  =====================================================

Every candidate end sets exactly one IRQ_STATUS bit, once, unless a core reset drops the event before
it is delivered. A write with ``wstrb[0]`` = 1 clears the IRQ_STATUS bits written as 1 (W1C).
IRQ_ENABLE has the same layout and takes a write with ``wstrb[0]`` = 1. A write with ``wstrb[0]`` = 0
answers OKAY and changes neither. ``irq`` takes the OR of IRQ_STATUS AND IRQ_ENABLE through a
register, so it follows them one control cycle later.

Read-only registers
-------------------

==============  ======  ======================================================================
Register        Bits    Description
==============  ======  ======================================================================
CANDIDATES      31:0    starts taken by the core since the last core reset, format errors
                        included, wrapping at 2^32
FAIL_PIVOT      9:0     pivot index p of the last rank failure, kept through later candidates
ELIM_CYCLES     31:0    core cycles from the start of pass 0 to the end of the last pass run,
                        written when the elimination phase ends
PRODUCT_CYCLES  31:0    core cycles from the first batch start to the acceptance of the last
                        beat, written when the product phase ends, wrapping at 2^32. The first
                        batch starts 272 core cycles before the edge V on which
                        ``m_axis_tvalid`` first rises for the key, so PRODUCT_CYCLES =
                        T - V + 272, where T is the edge that takes the last beat (348,217 with
                        ``m_axis_tready`` held high)
CONFIG          3:0     LANES
CONFIG          15:8    version, 8'h01
==============  ======  ======================================================================

The counters keep their value until the next phase of their kind ends, so a retry leaves
PRODUCT_CYCLES as it was and a format error leaves both. A core reset clears CANDIDATES, FAIL_PIVOT,
ELIM_CYCLES and PRODUCT_CYCLES. A full-rank candidate gives ELIM_CYCLES = 768 x (3,072/LANES + 12),
795,648 with three lanes, and a rank failure at pivot p gives (p + 1) x (3,072/LANES + 12). At a
retry, FAIL_PIVOT and ELIM_CYCLES take their new values on edge E - 1, so a read on edge E returns
them.

A write to STATUS, CANDIDATES, FAIL_PIVOT, ELIM_CYCLES, PRODUCT_CYCLES or CONFIG answers OKAY and has
no effect. A read or write of an unmapped offset (0x24 to 0xFC) answers SLVERR, reads 0 and has no
effect.

AXI4-Lite transactions
----------------------

Write address and write data may arrive in either order or together. The write takes effect on the
clock edge that completes the later of the two handshakes, and ``bvalid`` rises in the next cycle. A
read samples the register on the edge of its address handshake, and ``rvalid`` rises in the next
cycle with that value.

The slave takes one write and one read at a time. ``awready`` and ``wready`` are low from the edge
that completes a write until its response has been taken (``awready`` also while an address waits
for its data, and ``wready`` while data waits for its address), and ``arready`` is low while
``rvalid`` is high. Outside a control reset each ready is 1 at all other times, so a valid is taken
in the cycle in which it is first presented. ``bvalid`` and ``rvalid``, with their response and data,
hold until ``bready`` and ``rready``. A master must not rely on a ready being high before it asserts
valid.

Candidate flow
==============

1. START accepted. The core becomes busy, CANDIDATES increases by one, the result bits clear and
   ``s_axis_tready`` rises.
2. Load, the 1,185 beats of the frame.
3. Fill, the 768 identity columns of the I half into the matrix and then columns 0..767 of H.
   About 67,700 cycles.
4. Eliminate, 768 passes of 3,072/LANES + 12 cycles. A rank failure at pass p ends the candidate at
   the end of pass p with RETRY, FAIL_PIVOT = p and one RETRY event, with no output beat.
5. Product, 1,360 batches of 256 cycles with two key columns each, streamed in order.
6. The candidate ends with KEY_DONE and one KEY_DONE event when the beat with ``tlast`` is taken.
7. Zeroization after every end and at every core reset, a write sweep of 2,048 cycles that ends
   with ZEROIZED = 1, then a read-back of 2,050 cycles. START is refused during the sweep and held
   during the read-back.

Resets
======

Each reset pin is asserted low, may change at any time, and is synchronized in its own domain. The
minimum pulse is 16 ``core_clk`` cycles on ``core_rst_n`` and 8 ``ctrl_clk`` cycles on
``ctrl_rst_n``. The specification derives both. While a domain is in reset, no port behind it takes a
transfer: ``s_axis_tready`` and ``m_axis_tvalid`` are 0 in a core reset, and every AXI4-Lite ready and
valid output and ``irq`` are 0 in a control reset. A domain is in reset from the edge after the
first of its edges that samples its pin low (edge R0 + 1 for the core, see Zeroization), so these
outputs are 0 from the cycle that follows that edge. A domain leaves reset two or three of its cycles
after its pin rises, so a transfer presented in the first cycle after the pin rises waits for the
ready and is then taken as usual.

Core reset alone
----------------

* The candidate in progress, if any, is abandoned with no event. A frame that was loading stops being
  taken, and a key that was streaming stops without ``tlast``. The DMA and the key store must restart
  their transfers after the next START.
* With R0 and R as in Zeroization, a STATUS read on edges R0 + 2 to R + 1 returns CORE_RESET = 1,
  and from edge R0 + 4 every other bit 0. A read on R0 + 2 or R0 + 3 can still return the other bits
  as they were, and a read on R + 2 or later returns CORE_RESET = 0. A START whose write completes on
  edges R0 + 2 to R + 1 answers SLVERR.
* A START accepted but not yet taken by the core is dropped, and BUSY reads 0.
* Any event not yet delivered to IRQ_STATUS is dropped. IRQ_STATUS, IRQ_ENABLE and ``irq`` keep their
  values, and AXI4-Lite works throughout.
* CANDIDATES, FAIL_PIVOT, ELIM_CYCLES and PRODUCT_CYCLES read 0 from the reset on.
* The core sweeps its memories while the reset is held, and after the release it finishes the
  sweep if one is pending and reads the memories back (Zeroization gives the edges). ZEROIZED reads
  0 and START is refused with SLVERR until the sweep has ended. A core reset that meets a sweep
  carries it on; one that meets a read-back starts a new sweep.
* ZEROIZE_ERROR and ZEROIZE_CHECKED read 0 from the reset on.

Control reset alone
-------------------

* IRQ_STATUS and IRQ_ENABLE clear, ``irq`` is 0, and an AXI4-Lite transaction in progress is dropped
  with no response after the reset. The master must drop its side too.
* A candidate already taken by the core goes on, and BUSY reads 1 after the reset until it ends.
* A START accepted but not yet taken by the core either starts its candidate or is lost, never both
  and never twice. BUSY after the reset shows which. A START held through the read-back is such a
  START.
* The zeroizer is in the core domain, so a sweep, a read-back or the drop of a bad frame goes on,
  and ZEROIZED, ZEROIZE_ERROR and ZEROIZE_CHECKED keep their values. When a core edge from R0 + 1
  to R samples ``ctrl_rst_n`` low, the core writes every address once more at the core's release, the
  pending ones first (Zeroization).
* An event that happens while the control domain is in reset is held by the core and set in IRQ_STATUS
  after the reset ends. An event whose transfer from the core was under way when the reset came is set
  at most once after the reset.
* CANDIDATES, FAIL_PIVOT, ELIM_CYCLES, PRODUCT_CYCLES and the STATUS result bits are core registers
  and keep their values.

Both resets
-----------

When the two resets overlap, each domain does what it does alone, and the core reset drops every
event still held for the control domain. The resets may be released in either order. If the control
domain leaves reset first, STATUS reads CORE_RESET = 1 and START is refused until the core is out of
reset. If the core leaves first, it sweeps and reads back its memories and then stays idle until a
START. Where a core edge from R0 + 1 to R samples ``ctrl_rst_n`` low, the sweep after the core's
release writes every address once more, the pending ones first. After both, every register reads its
reset value, which is 0 everywhere except CONFIG, until the sweep sets STATUS.ZEROIZED (on edge
R + 2,051, so a control domain held longer in reset can find ZEROIZED, and later ZEROIZE_CHECKED,
already 1).

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while BUSY = 1
     - SLVERR, no effect.
   * - START while CORE_RESET = 1
     - SLVERR, no effect.
   * - START in the cycle a core reset asserts or ends
     - Judged on CORE_RESET, BUSY and ZEROIZED as a read in that cycle returns them. An accepted START that the core has not taken when its reset asserts is dropped. When the reset ends, ZEROIZED is 0 until the sweep has ended, or until edge R + 3 where the sweep ended during the reset, so the START answers SLVERR.
   * - START in the cycle a candidate ends
     - Judged on BUSY and ZEROIZED as a read in that cycle returns them. ZEROIZED is 0 from the take of the candidate until its sweep ends, so the START answers SLVERR and must be repeated once ZEROIZED is 1.
   * - Write and read of one register whose handshakes complete in the same cycle
     - The read returns the value before the write.
   * - W1C clear of an IRQ_STATUS bit in the cycle its event is set
     - The set wins and the bit reads 1.
   * - Write and read of different registers
     - Independent, the order is free.
   * - ``s_axis`` beat offered while no candidate is loading
     - Not taken (``tready`` is 0), and it stays offered.
   * - ``s_axis`` source stalls (``tvalid`` low)
     - The load waits, with no time limit.
   * - ``m_axis`` sink stalls (``tready`` low)
     - The product phase waits. No beat is lost or repeated.
   * - Format error in mid-frame
     - The candidate ends with FORMAT_ERROR three edges after the bad beat, and the sweep starts then. The rest of the frame is taken and dropped through ``tlast``, with no time limit (Zeroization).
   * - Event while the control domain is in reset
     - Set in IRQ_STATUS after that reset ends.
   * - Event not yet delivered when a core reset comes
     - Dropped.
   * - START while ZEROIZED = 0 (a candidate has ended or a core reset has come, and its sweep runs)
     - SLVERR, no effect.
   * - START in the cycle ZEROIZED is set
     - Judged on ZEROIZED as a read in that cycle returns it.
   * - START while the read-back runs (ZEROIZED = 1, ZEROIZE_CHECKED = 0, BUSY = 0)
     - OKAY, and held. BUSY reads 1 from the write response. The core takes it on the edge after ZEROIZE_CHECKED is set (E + 4,099 after an end, R + 2,054 or R + 4,102 after a core reset, later if a bad frame is still being dropped), and the result bits, ZEROIZED, ZEROIZE_CHECKED and CANDIDATES change then.
   * - Core reset during a sweep
     - The sweep goes on during the reset and after it, and ZEROIZE_ERROR clears. No START can be held then, since ZEROIZED is 0.
   * - Core reset during a read-back
     - A new sweep starts on edge R0 + 3, ZEROIZE_ERROR clears and a held START is dropped.
   * - START or a beat while the rest of a bad frame is dropped
     - The beat is dropped. The START answers SLVERR while ZEROIZED is 0; otherwise it is held and taken after the drop and the read-back have both ended.
   * - Control reset during a sweep or a read-back
     - The sweep or read-back goes on. A held START is lost or taken, and BUSY after the reset shows which.
   * - Nonzero bit found by the read-back
     - ZEROIZE_ERROR is set and the read-back goes on to its end. A held START still runs. A host that wants the verdict first waits for ZEROIZE_CHECKED and reads ZEROIZE_ERROR before it writes START.

Zeroization
===========

After every candidate and at every core reset the block writes zeros to every address of its matrix,
support and polynomial SRAMs (the sweep) and then reads every address back (the read-back). The
specification describes how. At the ports the sweep is seen only through STATUS, the refusal of
START and, after a format error, the drop of the rest of the frame. Its timing is counted in core
clock edges. An edge takes a beat when ``tvalid`` and ``tready`` are both high before it.

Abandonment edges
-----------------

Each candidate is abandoned on one edge, and every address of the 20 swept SRAMs reads zero within
2,100 core cycles of it, however long a core reset is held and however long the source stalls.

=================  ==============================================  =========  ==================
End                Abandonment edge                                Sweep      Every address
                                                                   starts     zero by
=================  ==============================================  =========  ==================
KEY_DONE           E, the edge that sets KEY_DONE, two edges       E          E + 2,048
                   after the edge that takes the key beat with
                   ``m_axis_tlast``
RETRY at pivot p   E, the edge that sets RETRY, B + 67,666 +       E          E + 2,048
                   (3,072/LANES + 12)(p + 1) after the edge B
                   that takes the frame's last beat
FORMAT_ERROR       B, the edge that takes the first beat that      E = B + 3  B + 2,051
                   breaks the frame format
core reset         R0, the first edge that samples ``core_rst_n``  R0 + 3     R0 + 2,052
                   low
=================  ==============================================  =========  ==================

A beat breaks the frame format when bits 63:36 are not zero, when it carries ``tlast`` before beat
1,185, or when it is beat 1,185 and comes without ``tlast`` (Format errors). A core reset abandons the candidate in progress,
if any; a core reset that meets a sweep or a read-back carries on the sweep that is pending, so it
does not move the bound of the candidate before it; a control reset that overlaps it moves that
bound by one cycle at most. The last column gives the latest edge for each end; for a core reset it
is R0 + 2,051, and R0 + 2,052 where a control reset overlaps it. A candidate whose end edge E is
R0 + 2, the first edge on which the core reset acts, still starts its sweep on E, and the core reset
carries that sweep on.

After a key, a retry or a format error
--------------------------------------

Edge E sets the result bit, so a STATUS read whose address handshake falls on edge E + 1 or later
returns it. From edge E:

=============  ================================================================================
Edge           Event
=============  ================================================================================
E + 1          the acknowledge of the start falls, so a read on edge E + 2 or later returns
               BUSY = 0
E + 2,048      the sweep ends and ZEROIZED is set, so a read on edge E + 2,049 or later returns 1
E + 4,098      the read-back ends, ZEROIZE_ERROR has taken every bit read, and ZEROIZE_CHECKED
               is set
E + 4,099      a START held through the read-back is taken by the core, unless the rest of a bad
               frame is still being dropped
=============  ================================================================================

START is refused from E to E + 2,048, accepted and held from E + 2,049 to E + 4,097, and accepted
and taken at once after that. ``s_axis_tready`` stays 0 through the sweep and the read-back, unless
a START has been taken or the rest of a bad frame is being dropped.

Format error. The candidate ends at the bad beat, taken on edge B, with FORMAT_ERROR and one
FORMAT_ERROR event on edge B + 3. The block then takes every beat up to and including the next beat
with ``tlast`` and drops it (``s_axis_tready`` in the pattern of a load, see Format errors), with no write to any SRAM and
no time limit, so a DMA that stalls after the bad beat holds only the beats it has not yet sent.
While it drops:

* a START answers SLVERR while ZEROIZED is 0, and otherwise OKAY; BUSY then reads 1, and the core
  takes the START on the edge after the read-back ends or on edge T + 2, where T is the edge that
  takes the frame's beat with ``tlast``, whichever is later;
* a beat offered before the next ``tlast`` belongs to the bad frame and is dropped, however the DMA
  meant it; the first beat after that ``tlast`` is the first beat of the next frame and waits with
  ``s_axis_tready`` low until a START is taken;
* a core reset ends the drop, and the rest of the bad frame then waits at the port like a next
  frame;
* a control reset has no effect on the drop.

Core reset
----------

The core keeps sweeping while ``core_rst_n`` is held low, and the core clock must run. Let R be the
first edge that samples ``core_rst_n`` high again. STATUS during the reset is given in Resets (Core
reset alone).

==================================  ==========================================================
Case                                After the release
==================================  ==========================================================
sweep still pending at R            the sweep goes on; ZEROIZED is set on the edge that takes
                                    its last write, R0 + 2,051 at the latest; the read-back
                                    follows (2,050 cycles)
sweep ended during the reset        no second sweep: the read-back starts and ZEROIZED is set
(R >= R0 + 2,049 if the reset came  on edge R + 3; ZEROIZE_CHECKED on edge R + 2,053
outside a sweep, R >= E + 2,046 if
it came in the sweep after E)
a core edge from R0 + 1 to R        every address written once more, the pending ones first:
samples ``ctrl_rst_n`` low, and     ZEROIZED on edge R + 2,051 and ZEROIZE_CHECKED on edge
power-up with both pins low         R + 4,101
==================================  ==========================================================

A release acts on its own edges, R + 2 and R + 3, even when the next core reset has already begun.

The restart of the last row writes the addresses still pending first, in the order they would have
had. It delays a pending address by one cycle at most, so the bound of every candidate holds, and it
delays ZEROIZED to R + 2,051.

ZEROIZE_ERROR stays 0 until the read-back after the release finds a nonzero bit. In each case a START
answers SLVERR until ZEROIZED is 1, is held while the read-back runs, and is taken by the core on the
edge after ZEROIZE_CHECKED is set: R + 2,054 where the sweep ended during the reset, R + 4,102 after
a restart.

At power-up both pins must be low together, for at least their minimum pulses. The core then writes
every address after the release and sets ZEROIZED on edge R + 2,051, whatever its flops held. A
power-up of the core alone, with ``ctrl_rst_n`` high and the flops random, is not a power-up of the
block: its sweep can end after part of the memory, so ZEROIZED can read 1 early and the read-back can
set ZEROIZE_ERROR from the power-up contents. No candidate data is then in the memories, and every
later end and core reset is followed by a whole sweep.

In the frozen design, which has no zeroizer, the three bits read 0 and ZEROIZED does not take part in
the refusal of START.
