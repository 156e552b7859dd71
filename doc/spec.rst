=========================
Kanab-KGEN specification
=========================

Kanab-KGEN is the Classic McEliece public-key generator of the HSM, for the parameter set m = 12,
n = 3,488, t = 64. The host writes START over AXI4-Lite, and the DMA then streams one candidate:
a monic Goppa polynomial g of degree 64 over GF(2^12) and a permuted support of 3,488 field
elements. We build the 768 x 768 block A of the parity-check matrix H beside a 768 x 768 identity,
reduce [A | I] to [I | A^-1] by Gauss-Jordan elimination over GF(2), and then stream the public key
T = A^-1 B, where B is the other 2,720 columns of H, regenerated on the fly. When A is singular the
candidate ends with a retry status and the host sends a new candidate. The probability that a random
768 x 768 matrix over GF(2) is invertible is about 0.289, so a key takes about 3.5 candidates on
average.

The block is hardened flat in ASAP7 as one level named ``kgen`` at 850 MHz. Its ports, frame
formats and registers are specified in the interface document (doc/interface.rst). The reference
model (model/kgen_model.py) is bit-exact with this specification, and tests/cases/ holds the frames
and expected keys that the testbench uses.

Data flow
=========

.. code-block:: text

   s_axis --> loader --> polynomial SRAM (64x21)
                    \--> support SRAM (2048x39)
                              |
                          evaluator  (one H column every 76 cycles)
                              |
                         column bus  (64 bits, registered through the channels)
                          /        \
      fill: I, then A tiles          product: h vectors to the slices
                 |                              |
         lanes + mask units  <----->   product slices (A^-1 tiles)
         (elimination)                          |
                                       reduction chain --> staging SRAM (64x256) --> m_axis

A candidate runs through four phases. The loader writes the frame into the polynomial and support
SRAMs. The column bus then fills the matrix SRAMs, first with the 768 identity columns of the I half
as one-hot words and then with columns 0..767 of H from the evaluator for the A half. Both kinds of
column are assembled in the same write register of a lane, so they follow each other on the bus
rather than travelling side by side. The lanes eliminate in 768 pivot passes, after which the I half
holds A^-1. Finally the evaluator regenerates columns 768..3487, two per batch, the product slices
multiply them by A^-1, and the key streams out through the staging SRAM.

Field and column format
=======================

The field is GF(2^12) with f(x) = x^12 + x^3 + 1. An element is a 12-bit word, bit k being the
coefficient of x^k. Note that x itself is not a generator of the multiplicative group (its order
is 45), so a log table has to be built on another generator such as x + 1.

Column j of H (j = 0..3487) is a_j^i / g(a_j) for i = 0..63, where g(a) = a^64 + g_63 a^63 + ... + g_0.
The column is bit-sliced, so row 12i + k holds bit k of the i-th value. A 768-bit column is moved as
12 words of 64 bits, word k holding rows 64k..64k+63 with row 64k in bit 0. Within word 0 the
lowest 12 bits are therefore 1/g(a_j).

For example, the full-rank test case has a_0 = 0xc4b and g(a_0) = 0x1ed, so 1/g(a_0) = 0x4b3 and
a_0/g(a_0) = 0x8c9, and word 0 of column 0 is 0x0995e734b88c94b3.

The evaluator computes 1/g(a) as g(a)^4094 with an addition chain, so a zero g(a) gives 0, and the
model does the same. A candidate whose g has a root in the support thus gets a zero column. In A this
makes the candidate fail its rank check, and in B it gives a zero key column. An irreducible g, as the
host draws it, has no root in the field.

Elimination
===========

Pass p (p = 0..767) uses the pivot column v, which is column p as it stands after pass p-1. Let q
be the first row below p with v[q] = 1. Every column word w of [A | I] (1,536 columns) is rewritten
as follows.

1. The add mask a is onehot(q) when v[p] = 0, and 0 otherwise.
2. The row mask is m = a | onehot(p).
3. The new row p of the column is b = parity(w & m).
4. w'[p] = b, and w'[r] = w[r] ^ (v[r] & b) for every r != p.

If v[p] = 0 and no row below p has v[r] = 1, the matrix is singular and the candidate ends with a
rank failure at pivot p. Adding row q into row p when v[p] = 0 replaces a row swap, so that every
column takes the same path in every pass and the timing does not depend on the key. Since m has at
most two ones, b is w[p] ^ w[q] when v[p] = 0 and w[p] otherwise, and this is how the lanes compute
it.

A small example with four rows, pass 0, v = 0110 (row 0 on the right):

==========  ========  =====  ==========
Column w    w & m     b      w'
==========  ========  =====  ==========
0110 (v)    0010      1      0001
1010        0010      1      1101
0001        0001      1      0111
1111        0011      0      1110
==========  ========  =====  ==========

Here v[0] = 0 and the first one below is row 1, so q = 1 and m = 0011, and every column with
b = 1 adds v into rows 1 to 3.

When all 768 passes succeed, columns 0..767 hold I and columns 768..1535 hold A^-1. Key column j
(j = 0..2719) is A^-1 times H column 768 + j, which is the XOR of the A^-1 columns selected by the
ones of that H column.

Matrix layout and lanes
=======================

The matrix sits in eighteen 256x256 SRAMs, three row bands by six column tiles. Tile t (0..5) holds
columns 256t..256t+255 of [A | I] at addresses 0..255, and band b (0..2) holds rows 256b..256b+255.
A column word is the three band macros of one tile read at one address. Tiles 0 to 2 hold A and
tiles 3 to 5 hold I, which becomes A^-1. Tile t belongs to lane t mod LANES.

LANES is a parameter of 2, 3 or 6, and the block is built with three (see Size). A lane reads and
rewrites one column every two cycles, so the 1,536 columns of a pass take 3,072/LANES cycles, and
with the 12-cycle pivot turnaround a pass takes 3,072/LANES + 12 cycles (1,036 with three lanes, 524
with six). Each lane works its tiles in increasing order, so its A tiles come before its I tiles.

Lane pipeline
-------------

The tiles are single-port, so reads and writes of one lane must never fall in the same cycle. A
lane reads a column in every even cycle of the pass from cycle 12 on (12, 14, ... 3,072/LANES + 10),
and the stages below are counted from a read in cycle t.

=====  ======  ==========================================================================
Stage  Cycle   Work
=====  ======  ==========================================================================
R0     t       address and enables, registered beside each band macro, present the read
R1     t + 1   read data of the tile's three band macros; per band, 256:1 selects take the
               bits at p mod 256 and q mod 256; the whole word goes into the read register
R2     t + 2   b formed from w[p] of band p[9:8] and, with the add flag, w[q] of band q[9:8];
               b registered once per band
R3     t + 3   onehot(p) decoded per band; w'[p] = b and w'[r] = w[r] ^ (v[r] & b) formed into
               the write register
R4     t + 4   w' held while the write enable and address are registered
W      t + 5   w' written back
=====  ======  ==========================================================================

Writes therefore fall in odd cycles and never meet a read. With a write at read + 4, column c would
be written in the read slot of column c + 2, which is why R4 holds w' one cycle more. Note that the
last read of a pass is written in cycle 3 of the next pass.

For example, take pass 255 with v[255] = 0 and the first one below it in row 300, so q = 300 and the
add flag is set. A column word with ones in rows 5, 255 and 300 gives w[p] = 1 from bit 255 of band
0 and w[q] = 1 from bit 44 of band 1, so b = 0. R3 clears row 255 and keeps rows 5 and 300. The
selects of the other bands pick rows 44, 511, 556 and 767, and R2 ignores them.

R1 is the longest stage, with the SRAM clock-to-output ahead of the 256:1 select. After placement
the select reaches its register at about 990 ps at the slow corner with ideal clocks.

Mask units
----------

Each lane channel has a mask unit, which keeps the channel's copy of v for the R3 stage of its
lanes. Only mask unit 0 searches for q, in three register stages: the 16-row groups with a one below
p, the first such group, and the first row of that group below p. It also takes v[p] and flags a
rank failure when v[p] = 0 and no row below p has a one. The other two units copy p, q and the add
flag from unit 0, so the lanes receive two 10-bit indices and a flag rather than 768-bit masks, and
each lane decodes onehot(p) itself.

Pivot turnaround
----------------

A pass starts with 12 cycles before its first lane read, and the pivot path uses ten of them.
Cycles are counted from the start of the pass.

========  ================================================================
Cycle     Step
========  ================================================================
0, 1      spare, while the previous pass's last words pass R2 and R3
2         pivot column read from its A tile
3         read data captured in the lane's read register
4         central pivot register
5         copy in each channel's mask unit
6 to 8    search for q in mask unit 0
9         mask registers (p, q, add flag, rank failure)
10, 11    two fan-out register levels to the lanes
12        first lane read of the pass
========  ================================================================

The pass index advances in cycle 0 and p skips the search, so the lanes see the new p from cycle 3
and the new q and add flag from cycle 12. The previous pass's last word leaves R3 in cycle 1, before
p changes, and the channel copy of v changes only in cycle 6.

With three lanes, column p + 1 is written during pass p while its lane works its A tile, in cycle
527 at the latest, so it has been in its tile for 511 cycles when pass p + 1 reads it. The last two
I-tile writes of a pass land in cycles 1 and 3 of the next pass, in I tiles, while the pivot is read
from an A tile. With six lanes each lane has one tile, and its last column (address 255) is written
in cycle 3 of the next pass, after the pivot read. When p mod 256 = 255, the central register
therefore takes the pivot from that lane's write register, which holds it from cycle 2 to cycle 15.

Product
=======

The product phase runs 1,360 batches of 256 cycles and produces two key columns per batch. In a batch
each product slice reads the 256 columns of its A^-1 tile, one a cycle, and adds each into two
768-bit accumulators under the matching bits of h_j and h_j+1. At the batch end the accumulators are
copied into a drain register and shifted out 64 bits a beat along the reduction chain (slice 0, 1,
2, with an XOR at each hop) into the staging SRAM, and the stream turns the 256-bit staging words
into beats.

A key column is three staging words, so a batch needs six. The 64-word staging SRAM holds ten
batches. A batch reserves its six words when it starts and waits until six words are free after
every earlier reservation, because the previous batch's drain is still in flight when the next batch
starts. While ``m_axis_tready`` stays high the batches follow each other every 256 cycles, and the
stream is busy only 24 beats in 256 cycles.

Phases and cycle counts
=======================

Counts are core cycles with three lanes and the output stream never stalled.

=============  ======================================================  ===========
Phase          Work                                                    Cycles
=============  ======================================================  ===========
load           22 polynomial beats (three cycles each), 1,163 support  about 1,250
               beats
fill           768 identity columns at 12 cycles, then 768 H columns   about 67,700
               at 76 cycles
eliminate      768 passes of 1,036 cycles                              795,648
product        1,360 batches of 256 cycles                             348,160
**total**      full-rank candidate                                     about 1,213,000
=============  ======================================================  ===========

At 850.3 MHz a full-rank candidate takes about 1.43 ms. A rank failure at pivot p ends the candidate
after (p + 1) x 1,036 elimination cycles. For a random A, column c lies in the span of the columns
before it with probability 2^(c - 768), so failures come almost always in the last few pivots (the six
failures met while generating the test cases were at pivots 764 to 767). A failed candidate therefore
costs about 864,000 cycles, and a key of 3.5 candidates on average about 3.4 million cycles or 4.0 ms.

Memories
========

Every memory is a single-port macro with one access a cycle. Read data is valid only in the cycle
after the read, because the macro model drives X otherwise. Each is used behind its own wrapper
(``kgen_sram_*``), whose chip enable is read enable OR write enable.

The enables of every memory are kept exclusive by construction, so that they stay exclusive from a
random power-up state. The loader and the evaluator share the polynomial and support SRAMs by
phase, each memory taking the loader's write enable only during the load and the evaluator's read
enable only outside it. A lane's write enable masks its read enable in the same cycle. The
sequencer's column request to the evaluator is likewise masked with the evaluator's
``column_ready``.

===========================================  =====================  =====  =============  ==========
Use                                          Macro                  Count  Size (um)      Area (um2)
===========================================  =====================  =====  =============  ==========
matrix [A or A^-1, I], 3 bands x 6 tiles     ``fakeram7_256x256``   18     33.25 x 84.0   50,274
support, three elements a word               ``fakeram7_2048x39``   1      20.33 x 166.6  3,387
polynomial, one coefficient a word           ``fakeram7_64x21``     1      5.51 x 11.2    62
output staging, 256 bits a word              ``fakeram7_64x256``    1      33.25 x 46.8   1,556
**total**                                                           21                    55,279
===========================================  =====================  =====  =============  ==========

The SRAM Liberty models exist for the typical corner only, so every SRAM delay below is an estimate
derated from the typical figure, and the sign-off timing uses 10% OCV on the SRAMs.

Clocks
======

===========  ============  ====================  ===============================================
Clock        Port          Period                Domain
===========  ============  ====================  ===============================================
core clock   ``core_clk``  1.176 ns (850.3 MHz)  everything but the register file
control      ``ctrl_clk``  2.352 ns (425.2 MHz)  AXI4-Lite, register file, ``irq``
===========  ============  ====================  ===============================================

The control clock is divided by two outside the block from the core clock's root, and each control
rising edge is aligned with every second core rising edge. The crossings are therefore ordinary 2:1
paths, timed by STA, and carry no synchronizers. No logic may depend on which core edge a control
edge falls on, so every signal from one domain to the other is either a level held until the other
side has answered (four-phase request and acknowledge) or a register value that is stable while it
is read.

At the slow corner, 1,176 ps less 35 ps of uncertainty and about 50 ps of 5% OCV leaves about
1,090 ps of each core cycle. The SRAM clock-to-output is 218 ps at the typical corner (240 ps
derated) and its setup 55 ps derated. This is why R1, beside the macros, does nothing but the band
select and the 256:1 bit selects, and b is formed in a stage of its own.

Every SRAM input has a 50 ps hold time, against about 35 ps of flop clock-to-output at the fast
corner plus 8 ps of hold uncertainty. Rather than put a delay cell on each of the 5,133 data, address
and enable pins, we tap the SRAM clock pins about 60 ps ahead of the registers that drive them. This
gives about 37 ps of hold margin and costs 60 ps on the write paths, which use about 300 ps of the
cycle, and it gives the same 60 ps to the read paths.

Port budgets leave 611 ps after the 530 ps input delay of ``s_axis`` and 551 ps after the 590 ps
output delay of ``m_axis``, so the first input register and the last output register stand within
60 um of their pins. The AXI4-Lite and ``irq`` budgets of 940 ps leave about 1,340 ps of the control
cycle.

Resets
======

Each reset pin is asserted low and may change at any time. It passes a two-stage synchronizer
(``kgen_sync``, plain flops) in its own domain, and the synchronized active-high reset is then used
as a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Control registers
are reset and datapath registers are not, except for the output-stream data register, which is reset
so that ``m_axis_tdata`` reads 0 while ``m_axis_tvalid`` is low. Every clock gate is forced open
while its domain's reset is asserted (enable = enable OR reset), so that registers behind a gate see
the reset edges even when the gate was closed or held a random state at power-up.

With the zeroization ECO, the zeroizer, the column bus valid flops and the lanes' tile write
enables keep working during a core reset, so that the sweep runs while the reset is held (see
Zeroization). The resets are synchronous, so these registers simply take no reset term, or take the
zeroizer's words in place of it. The core clock must run during a core reset: the minimum pulse in
core cycles already assumes it, and the sweep needs it.

The minimum pulse is 16 core cycles on ``core_rst_n`` and 8 control cycles on ``ctrl_rst_n``. The
tables give what each reset must cover. A pulse of L cycles at the pin gives at least L - 1 cycles of
synchronized reset, because the pin can change just after an edge.

Core reset, in core cycles of synchronized reset:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Need
     - Cycles
   * - Clock gates opened (the ICG latch passes the forced enable in its low phase)
     - 1
   * - Every control register cleared, gated units included
     - 1
   * - The core's levels toward the control domain (start acknowledge, event requests, core in reset) registered, seen at the next control edge, and answered by the register file one control cycle later
     - 4
   * - The core samples the dropped start request before it leaves reset
     - 1
   * - **Needed**
     - **7**

Seven cycles of synchronized reset need a pulse of 8 core cycles, so the minimum of 16 leaves a
margin of 8.

Control reset, in control cycles of synchronized reset:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Need
     - Cycles
   * - Register file, AXI4-Lite state and ``irq`` cleared, every ready low
     - 1
   * - Start request and event acknowledges low, seen by the core within the same control cycle
     - 1
   * - Core levels (busy, pending events) sampled afresh before the first access
     - 1
   * - **Needed**
     - **3**

Three cycles need a pulse of 4 control cycles, so the minimum of 8 leaves a margin of 4. The
interface document gives what each reset does at the ports, alone and together.

Modes
=====

======  =========================  =====================================  ===================
Mode    SDC                        Clocks                                 Case analysis
======  =========================  =====================================  ===================
func    ``constraints/func.sdc``   ``core_clk`` 1.176 ns, ``ctrl_clk``    ``scan_en`` = 0
                                   2.352 ns
shift   ``constraints/shift.sdc``  both 10 ns and in phase (the tester     ``scan_en`` = 1
                                   drives both pins)
======  =========================  =====================================  ===================

Setup uncertainty is 35 ps on ``core_clk`` and 70 ps on ``ctrl_clk``, and hold uncertainty 8 ps on
both. In shift mode the scan ports have 4.0 ns of input and output delay (40% of the tester period).
The implementation flow reads a single SDC with ``scan_en`` left free, so that shift paths get hold
repair and the gated registers stay clocked, and sign-off reads the two mode SDCs.

Size
====

The lane count moves area most. Counted per bit at minimum gates, one lane channel (a lane, its mask
unit and the product slice of its A^-1 tile) holds about 8,500 flops and 10,700 gates. With the
loader, evaluator, sequencer, register file and staging, that gave an estimate of about 60,000 cells
and 14,000 um2 of cells for three lanes, against the 48,000 cells that the requirements plan
(Kanab-KGEN requirements, Size). After the first synthesis LANES was to be set to whichever of 3 and
6 came nearer 48,000. Synthesis at the slow corner gave the following.

==========================  ========  ========  =====================
Netlist                     Cells     Flops     Cell area (um2)
==========================  ========  ========  =====================
three lanes                 91,571    23,551    14,071
six lanes                   120,167   28,498    17,676
first RTL draft, 3 lanes    120,407   24,287    16,444
first RTL draft, 6 lanes    158,571   29,234    20,813
==========================  ========  ========  =====================

Cell area leaves out the 21 SRAMs, which take 54,462 um2 by their Liberty models (55,279 um2 by
their outlines), so the three-lane netlist comes to 68,533 um2 in all. The first draft's lanes
ANDed each word with a 768-bit mask and reduced it with a 256-input XOR tree per band, and every
mask unit searched for q. The selects of the lane pipeline and the single search took about 28,800
cells off the three-lane count.

LANES stays at 3, the count nearer 48,000. The flop count agrees with the estimate, but the rest is
about twice as large, for two reasons that the per-bit count left out. The only flops we can use,
DFFHQN and its scan twin SDFH, have a QN output and no enable pin. Each register's polarity is
restored by an inverter or an inverting gate (11,912 inverters in the three-lane netlist), and every
register that holds its value has a multiplexer in front of it. The design is neither padded nor cut
to reach the planned figure. The specification's ceiling for the synthesized netlist is 1.5 times
96,000 cells, buffers and ties aside, which both lane counts meet. After placement, with timing
repair, taps and the scan swap, the three-lane design holds 117,724 cells.

Outline
-------

Utilization counts the standard-cell area plus the macro outlines over the core area, and the core
sits 2.16 um inside the die on every side. The floorplan script solves for the die height h and
rounds it to two rows (0.54 um), so that the width keeps the ratio of 1.2 exactly:

.. code-block:: text

   core area    = (14,071 + 55,279) / 0.53 = 130,850 um2
   die height   = h with (1.2 h - 4.32) (h - 4.32) = 130,850, so 334.17 um, rounded to 334.26 um
   die          = 401.112 x 334.26 um
   utilization  = 69,350 / (396.792 x 329.94) = 53.0%

The outline was derived this way once, at RTL freeze, from the freeze netlist's area, and every
coordinate below scales with it. Since then the floorplan script takes the die (401.112 x 334.26 um)
and the core margin as fixed settings rather than solving for them, so a resynthesis by another tool
version or an ECO netlist is placed in the same outline. The script still reports the outline that
the netlist it reads would give, and the floorplan check holds the netlist to the 53% starting
utilization at the frozen outline. Placement brings the utilization to 55%, and the placed design meets setup at the slow corner
with +111.6 ps of slack on ideal clocks and estimated wires.

RTL freeze
----------

The RTL was frozen at the three-lane netlist of commit 9abbede. Its synthesis at the slow corner
(run syn2-lanes3) gives 91,571 cells and 14,071 um2 of cells, which with the SRAM outlines'
55,279 um2 sets the outline above. The whole sign-off run on the routed layout called for no RTL
change: setup and hold, structure, crossings and the gate-level runs from random and all-ones starts
passed on that netlist in run signoff-1.

After the freeze, a change under ``rtl/`` needs a reason from a report, a review item or a failing
test, named in its commit message and listed here. The zeroization change (review items Z1 and Z2)
is the one change planned. It is made as an ECO on the routed database, with its RTL as a patch
that the build applies to a copy, so the frozen RTL and scripts build the frozen layout without it.

One change has been made under ``rtl/`` since the freeze, in commit 45dd569 (with 7c78e5a, which
moves one declaration ahead of its use), and the ECO patch carries the same mends. Each answers a
case that failed in testing at the ports.

* ``s_axis_tready``, the output stream's valid, data and last, the AXI4-Lite responses and ``irq``
  are masked by their domain's synchronized reset. Each of these ports could take a transfer in the
  first cycle of a reset, because the registers behind it cleared only on the edge that ends that
  cycle.
* ELIM_CYCLES and PRODUCT_CYCLES count in registers of their own and take the count on the edge that
  ends their phase. A read during the next phase of their kind returned a partial count.
* In the zeroizer, word 11 of the column stream sets the word-done flag again. A power-up state with
  that flag low on word 11 stopped the stream for a whole restart while ZEROIZED was still set.

The layouts of release 1.2 were built before this change, and those of version 1.3 (runs
record-1.3 and eco-record-1.3) from it.

Floorplan
=========

.. figure:: images/kgen_placed.png
   :width: 60%

   Detailed placement of run signoff-1, before the polynomial SRAM got its own M5 straps.

The matrix takes the east part of the core, from x = 70 um to the east core edge, as three lane
groups. Each group is [tile k mirrored (MY, pins east) | lane channel | tile k + 3 (R0, pins west)],
so a tile and its A^-1 partner face one channel, and every tile's 768 bits of read and write data
stay inside that channel. Six macro columns take 199.5 um, which leaves three channels of 43.12 um.
The three bands are stacked with band 0 at the bottom, from y = 46.2 um up to y = 298.2 um, just
under the keep-out, so the east tile column runs flush with the east core edge below the keep-out.
A channel of 43.12 x 252 um holds the lane, its mask unit and one product slice.

Two lanes would put a lane's third tile in another channel, with about 1,280 wires per band crossing
abutting macros where only M6 runs horizontally, so LANES = 2 needs a different floorplan.

Other regions:

* Keep-out: the north-east 36 x 36 um of the die (x 365.1 to 401.1 um, y 298.3 to 334.3 um), with no
  cells or macros and obstructions on M1 to M5, supply straps included.
* West strip (x < 70 um): the staging SRAM in the south-west corner of the core, the support SRAM
  above it at x = 8 um (MY, pins east, y = 59.8 to 226.4 um), and the polynomial SRAM above the
  support SRAM (MY). The input-stream pins are at mid height, the clock and reset pins just above
  them and the AXI4-Lite pins in the north. The loader, the register file and the evaluator are
  placed freely between these and the first lane group.
* South strip (y < 46 um): the reduction chain, with the output-stream pins on the south edge in the
  west and ``irq`` and the scan pins east of them. The integration notes give every pin's place.
* Pivot path: 768 wires from the central pivot register to the copy in each channel's mask unit.
  They cross the macros east-west, where only M6 runs horizontally.

A macro's clock pin is at the top corner of its pin edge, top left for R0 and top right for MY. The
floorplan scripts find macros and pins by query, never by fixed coordinates.

Power grid
==========

There is one supply pair, VDD and VSS, at 0.63 V at the slow corner and 0.7 V at the typical one.
The rails are on M1 and M2, and the straps on M5, M6, M7, M8 and M9. The M5 straps also run over the
macros to reach their M4 supply stripes. M8 and M9 carry supply only, and the block's supply pins are
the full-height M9 straps, through which the static analysis feeds the grid.

The static drop limit is 3% of the supply on each rail, or 21 mV of 0.7 V, judged at the typical
corner with the workload's power. The macros draw 18 x 6 + 3 + 2 + 0.5 = 113.5 mW, cells and clock
about 40 mW more, and we size the grid for 160 mW, or 229 mA. The densest load is a 256x256 macro,
6 mW over 2,793 um2, which is 3.07 uA/um2. We apply that density everywhere, which is 1.75 times the
average of 160 mW over the core.

A strap layer at same-net pitch p, width w and sheet resistance R, fed by the layer above at
same-net pitch P, drops at most j p (R / w) P^2 / 8 between feed points. The sheet resistances come
from the platform's extraction settings (about 1.27, 0.83, 0.46, 0.38 and 0.40 ohm/sq for M1, M2, M5,
M6 and M7). M8 and M9 have no figure there, and we take M7's. All drops below are therefore
estimates, and the sign-off IR check on the routed layout is the measurement.

=============  ==========  ===================  ======  ====================
Layer          Width (um)  Same-net pitch (um)  Fed by  Drop at 160 mW (mV)
=============  ==========  ===================  ======  ====================
M1 and M2      0.018       0.54 (row rails)     M5      0.2
M5             0.12        5.4                  M6      0.2
M6             0.288       5.4                  M7      0.3
M7             0.544       10.8                 M8      1.4
M8             1.6         21.6                 M9      3.9
M9             1.6         43.2                 pins    0
vias (stacks)                                           0.9
**total**                                               **7.0**
=============  ==========  ===================  ======  ====================

The via figure counts the cuts that the grid places where two straps of one net cross, two on
each level from M2 up to M6, then 28 from M6 to M7, 147 from M7 to M8 and 196 from M8 to M9, with
the platform's resistance per cut (17.2 ohm on V2 and V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and
V7, 6.3 ohm on V8). The few cuts from M2 to M6 take 0.7 mV of the 0.9 mV.

The estimate is 7.0 mV, or 1.0% of 0.7 V. The block's drop adds to the top's drop from the chip
supply to the block's M9 pins, and the chip's 3% per rail covers the sum. We aimed to keep the block
within half of it, 1.5% or 10.5 mV, and leave the other half to the top (see the integration notes).
The estimate then has a margin of half again for the uncertain upper-layer resistance and a workload
hotter than expected. The straps take about 4% of M5, 11% of M6 and 10% of M7, where the signals
run, and 15% of M8 and 7% of M9. VDD and VSS have the same straps, so each rail sees this drop on its
own.

The sign-off check on the routed layout agrees with the estimate almost everywhere. In run signoff-2
no cell and no matrix SRAM dropped more than 6.9 mV (1.0%). The exception was the polynomial SRAM,
with 15.3 mV (2.19%) on VSS. The check gives each SRAM its Liberty power at the workload's activity
plus the specification's figure, which comes to 2.9 mW for this 5.5 x 11.2 um macro, and only one
core M5 strap of each net crosses it. It now has a grid of its own with M5 straps every 1.08 um, and
in run signoff-3 it dropped 12.4 mV on VDD (1.77%) and 12.0 mV on VSS (1.71%). That is inside the
specification's 3%, but still over the 1.5% we aimed for, so the top has 1.2% left for its own drop
to the block's pins there. The drop there is taken at one node of the macro, which the grid cannot reach
more closely than the macro's own M4 stripes allow.

Clock tree and scan
===================

``core_clk`` enters at mid height on the west edge and drives about 23,500 flops and the 21 macro
clock pins, which are tapped about 60 ps early as described under Clocks. ``ctrl_clk`` drives the 63
flops of the register file and its reset synchronizer in the west strip, and its tree is built to
the core tree's mean insertion delay within 20 ps, so that the 2:1 crossings see little skew. Clock
gates (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) sit on the evaluator and on each product
slice.

There are 16 scan chains of 1,471 or 1,472 flops, and a load takes about 15 us at 100 MHz. They are
stitched by location after the first global placement, start and end on the south edge, and carry a
lockup latch where a chain passes from one clock tree to the other. The control-clock flops all lie
on one chain, which needs a single lockup latch. A synchronizer's first stage never ends a chain.
``scan_out`` is tied low in the RTL until the chains are stitched.

Vt and layers
=============

LVT and RVT cells are used freely, and SLVT cells on at most 25% of the cells. Signals route on M1 to
M7, and M8 and M9 carry supply only.

Zeroization
===========

After every candidate, whether it ends with a key, a retry or a format error, and at every core
reset, the zeroizer writes zeros to every address of the 18 matrix SRAMs, the support SRAM and the
polynomial SRAM (the sweep), and then reads every address back (the read-back). The requirements ask
for every address to read zero within 2,100 core cycles after every candidate, aborted ones included,
and for no candidate to start before then. The bound counts from the edge at which the candidate is
abandoned: the result-bit edge for a key or a retry, the core edge that takes the beat that shows a
format error, and the first core edge after ``core_rst_n`` falls. The interface document
(Zeroization) gives each edge once, with what the ports and STATUS show from it.

STATUS.ZEROIZED (bit 5) reports the end of the sweep, STATUS.ZEROIZE_ERROR (bit 6) any nonzero bit
found by the read-back, and STATUS.ZEROIZE_CHECKED (bit 7) the end of the read-back.

The change is made as an ECO on the frozen routed database (see RTL freeze). The layout ECO copies
the fan-in cones of the registers and macro pins whose function changes, so the zeroizer reaches the
memories only through drive points that exist already, and each of those gets one more select in
front of a register or a macro pin. The lanes' datapath and the 2,304 write-register bits are not
changed; the 18 tile write-enable flops take the fill path also during a core reset.

Release 1.0 of the ECO swept only after a core reset had ended and only after a bad frame's ``tlast``
(review items E1 and E5). Release 1.1 removes both: the sweep runs while a core reset is held, and a
format error ends the candidate at the bad beat.

Zeroizer
--------

The zeroizer (``kgen_zeroizer``) is a state machine in the core domain with four states.

=====  ===========  ======================================================================
State  Cycles       Work
=====  ===========  ======================================================================
SWEEP  2,048        zeros are written, one support address a cycle, with the polynomial
                    SRAM and the matrix in parallel, until no address is pending
HELD                the sweep has ended while a core reset is held; nothing is written
CHECK  2,050        every address is read back, one support address a cycle, and every bit
                    read is ORed into ZEROIZE_ERROR
IDLE                until the next candidate's end or core reset
=====  ===========  ======================================================================

The support addresses still to be written form one interval on the circle of the 2,048 addresses,
from a low pointer up to a high pointer, and the matrix columns still to be written one interval on
the circle of its 1,536 columns (column 1,535 is followed by column 0). A fresh sweep starts with
each interval whole, from 0 up to the last address or column. In a cycle in which the zeroizer
sees the core reset the sweep writes the top of each interval and moves the high pointer down; in any other
cycle it writes the bottom and moves the low pointer up. A count of the writes still owed, 2,048 at
the start of a sweep, falls by one in every cycle of SWEEP, so a sweep takes 2,048 cycles of SWEEP
however the reset comes and goes, every cycle writes an address that is still pending, and the
pending addresses never have a hole. The sweep ends when the count reaches zero.

A sweep can also start again with what is pending first (a restart, see Power-up below). The
pending interval then stays as it is, the rest of the circle becomes a second interval, and the count
is set to 2,048 again: when the first interval is empty, the second takes its place, and the sweep
writes it by the same rule. A restart therefore writes every address once more, the pending ones
first.

Entry and exit, with the synchronized core reset (``core_reset``), its copy one cycle later, and
``ctrl_seen``, a flag that is set while the control reset is seen during a core reset (see below):

==================================  ====================================================
Condition in the cycle              Next state
==================================  ====================================================
IDLE, the sequencer ends a          SWEEP, a fresh sweep
candidate (edge E)
IDLE or CHECK with core_reset       SWEEP, a fresh sweep
HELD with core_reset but not its    SWEEP, a fresh sweep (HELD is only entered in a
copy                                reset, so this is a power-up state)
SWEEP, the count reaches zero       HELD if core_reset, else CHECK and ZEROIZED set
HELD without core_reset             CHECK and ZEROIZED set (no second sweep)
first cycle after a core reset      SWEEP, a restart, if ctrl_seen; otherwise the
(core_reset low, its copy high)     rules above
CHECK, step 2,049                   IDLE and ZEROIZE_CHECKED set
==================================  ====================================================

So a core reset that meets a running sweep does not restart it: the sweep goes on from the top of
its pending interval, and when the reset ends it goes on from the bottom. A core reset that comes in
IDLE, in mid-candidate, or in CHECK starts a fresh sweep on its third edge. A sweep that ends while
the reset is still held waits in HELD, and the release then starts the read-back at once, since
nothing can write the SRAMs while the core is in reset: the loader, the evaluator, the sequencer
and the lanes' elimination path are in reset, and the pin selects give the zeroizer the support and
polynomial SRAMs in every state but IDLE.

The core clock must run during a core reset, as the reset's minimum pulse in core cycles already
assumes (see Resets). The zeroizer takes ``core_reset`` through a register of its own, so it sees
the reset one cycle after the rest of the core, and the reset tree's delay stays off its pointer
paths. Its state, pointers, counts and stream registers have no reset. The
column bus valid flops and the lanes' tile write enables take the zeroizer's words during a core
reset, and the lanes' tile address flops, which have no reset, take the bus column as in a fill,
because the command and elimination flops that would select another address are cleared by the
reset. Every other control register is cleared by the reset as before.

Power-up and the control reset. At power-up both pins are low and the flops hold random values, so
the zeroizer may hold any pointers, count and state. A random IDLE or CHECK under the reset starts a
fresh sweep, but a random SWEEP or HELD would go on with random pointers and a random count. The
core therefore synchronizes ``ctrl_rst_n`` a second time, in its own domain (``kgen_sync``, two
flops), and sets ``ctrl_seen`` in every cycle of a core reset in which that copy is asserted.
``ctrl_seen`` is cleared in every cycle without core reset. On the first cycle after a core reset
with ``ctrl_seen`` set, the zeroizer restarts its sweep. The count is then known, so ZEROIZED is set
2,048 cycles later, after every address has been written once more, whatever the pointers held: the
restart takes the interval's size afresh from its pointers and brings a column pointer that lies
outside the 1,536 columns back into them, because after a power-up nothing else says what they
mean. The
restart keeps the pending interval first, and only its own cycle writes nothing, so a control reset
that overlaps a core reset delays a pending address by one cycle at most.

A random power-up of the core alone, with ``ctrl_rst_n`` high, is outside this rule, because a
power-up asserts both pins. Its sweep goes on from random pointers and a random count, so ZEROIZED
can be set after a partial sweep and the read-back can then set ZEROIZE_ERROR from the power-up
contents. No candidate has loaded data by then, and the next core reset, or a START that runs a
candidate, is followed by a whole sweep.

In a four-state simulation of a power-up, the pointers are unknown while the count and the state
are known, so STATUS.ZEROIZED and every control output are known after the release, but the
addresses of the restart's writes, and with them the read-back's verdict, are not.

The sequencer is kept out while the zeroizer is busy (any state but IDLE) and while the loader drops
the rest of a frame: the start request from the register file is masked in front of the sequencer,
so an idle core neither takes nor acknowledges a start until the zeroizer is idle and no frame is
being dropped. The loader and the evaluator are therefore idle whenever the zeroizer drives their
memories.

==================  ======  ==============================================================
Register            Bits    Use
==================  ======  ==============================================================
state               2       IDLE, SWEEP, CHECK, HELD; no reset
held reset          1       ``core_reset`` one cycle later, the zeroizer's view of it
direction           2       two more copies of it, the top-or-bottom select of each interval
reset copy          1       the held reset one cycle later, for the first cycle after a reset
control reset sync  2       ``ctrl_rst_n`` synchronized to ``core_clk``
ctrl_seen           1       the control reset was seen during this core reset
busy                1       a copy of state != IDLE for the sequencer's start, so that the
                            start path does not share the fan-out of the pin selects
step                12      read-back step in CHECK (0..2,049, the last two for the
                            pipeline)
support interval    73      low and high (11 each), its size (12) with flags for one and
                            none left, the rest's low and high (11 each) and a flag that it
                            is still to come, and the count of writes owed (12) with flags
                            for none and one left
column interval     71      the same for the 1,536 columns, with 11-bit size and count
bus column          11      matrix column of the bus word in flight, tile in bits 10:8
bus word            4       its word number
bus valid           1       a bus word is in flight
word done           1       no word is in flight, or it is its column's word 11
lane clear          LANES   each lane's write register is known zero
stream wait         1       keeps the first pick of a fresh sweep to its cycle 1, so that
                            the first word leaves in cycle 2
check delay         4       the matrix read command, delayed to the cycle in which its words
                            stand in the lanes' read registers
memory check        1       a support and polynomial read in the previous cycle, so their data
                            is valid now
memory nonzero      1       OR of the support and polynomial read data
lane nonzero        LANES   OR of each lane's 768-bit read register
zeroized            1       STATUS.ZEROIZED
zeroize error       1       STATUS.ZEROIZE_ERROR, sticky until a core reset (review item R6)
zeroize checked     1       STATUS.ZEROIZE_CHECKED (review item E4)
==================  ======  ==============================================================

The flags hold compares of the sizes and counts, made one cycle ahead, so that no compare lies on
the pointers' own paths. That is 199 flops with three lanes. ZEROIZED is set on the edge that takes the last support write of
a sweep that ends outside a reset, or on the first edge after a reset that leaves HELD. ZEROIZED
and ZEROIZE_CHECKED are cleared on the edge at which the core takes a start, together with the
result bits, and by a core reset, in every cycle of it, so ZEROIZED reads 0 from the start of a
candidate until its sweep has ended, and during a core reset. The zeroize error is set by a nonzero
read in CHECK and cleared only by a core reset.

Support and polynomial SRAMs
----------------------------

The pins of both SRAMs are driven by a select between the loader, during the load, and the evaluator.
A second select in front of it hands the pins to the zeroizer while the zeroizer is not IDLE.

=============  ===============================  ===============================
Pin            Support SRAM                     Polynomial SRAM
=============  ===============================  ===============================
address        high in a reset, else low        the same, bits 5:0
               (SWEEP); step (CHECK)
write enable   SWEEP                            SWEEP
read enable    CHECK and step < 2,048           CHECK and step < 2,048
write data     0                                0
=============  ===============================  ===============================

The polynomial SRAM follows the support SRAM's enables, so each of its 64 addresses is written 32
times by a sweep. The support addresses written so far are at most two runs of consecutive addresses
on the circle, one at each end of the pending interval, so the polynomial SRAM's 64 addresses are
all written once 64 support addresses are. The enables are decoded from the state register, so they
are exclusive from any power-up state, as the enables of every memory are. The support SRAM needs
2,048 writes and binds the whole schedule.

Matrix SRAMs through the fill path
----------------------------------

The column bus source register (stage 0 of the bus) takes a third source beside the identity words
and the evaluator's words: a word with the fill flag set, zero data, and the zeroizer's column and
word numbers. The zeroizer's words have priority, although no other source is active while it sweeps.
During a core reset the bus's valid flops take the zeroizer's words alone and the other sources are
ignored. A product slice ignores fill words, so the words reach only the lanes, and each lane treats
them exactly like the fill of a candidate; its tile write enables take fill writes also during a
core reset, and its elimination writes are cleared by the reset as before.

A lane assembles fill words in its write register, a band at a time (words 0 to 3 into band 0, 4 to 7
into band 1, 8 to 11 into band 2), and writes one tile address in all three bands in the cycle after
word 11. After a candidate the write register still holds the last word it wrote, so the first
column that the sweep sends to each lane is sent as the whole twelve words, which shift zeros into
every band, and the lane's clear flag is set. From then on that lane's columns are sent as word 11
alone and write one tile address a cycle. A fresh sweep and a restart clear the clear flags.

The zeroizer picks the next column when no word is in flight or the word in flight is word 11: from
the bottom of the pending column interval outside a reset, from the top during one, and it counts
the column as written. A column that has started is sent to its end, so a full column is never
split by a reset edge or a restart. Outside resets the columns go in order from 0 to 1,535, and the
first column of tiles 0 to LANES - 1 is the one sent in full.

==========  ============  ==========  ============
Words       Columns       Tile        Word numbers
==========  ============  ==========  ============
0..11       0             0 (lane 0)  0..11
12..266     1..255        0           11
267..278    256           1 (lane 1)  0..11
279..533    257..511      1           11
534..545    512           2 (lane 2)  0..11
546..800    513..767      2           11
801..1,568  768..1,535    3, 4, 5     11
==========  ============  ==========  ============

The stream is 1,536 + 11 x LANES words, 1,569 with three lanes. A reset edge changes only the end
from which columns are taken, and each lane's first column is sent in full wherever it lies, so a
sweep or a restart that resets meet still sends at most 1,569 words, plus at most 11 to finish a
column in flight at a restart. The matrix therefore ends at least 450 cycles before the support SRAM,
which is why the sweep's end is decided by the support count alone.
Word n of a sweep that no reset meets leaves the zeroizer in cycle
n + 2 of the sweep, reaches lane l on bus stage 1 + (l mod 3) in cycle n + 3 + (l mod 3), and its tile
write happens in cycle n + 4 + (l mod 3). The first matrix write is therefore in cycle 15 (tile 0,
address 0) and the last in cycle 1,574 (tile 5, address 255), well before the support SRAM ends.
The testbench checks that last write on edge E + 1,575; release 1.0's text gave each of these one
cycle later, which the testbench found.

The stream is held back two cycles after a fresh sweep starts, for a rank failure, which leaves the
last writes of its pass in flight. With three lanes they land in cycles 1 and 3 of the next pass.
The sequencer spends cycle 0 of the next pass in DONE, so these are cycles 0 and 2 of the sweep, and
the last update of a write register is in cycle 0. Lane 0's first zero shift then takes effect on
the edge that ends cycle 3, one cycle after the last elimination write, and the first fill write
comes in cycle 15. The fill and elimination writes therefore never meet in a write register or at a
tile address. The same holds with two and six lanes, because the last write of a pass always lands
in cycle 3 of the next one. A core reset clears the lanes' elimination stages on its first edge, so
no elimination write follows it.

The column bus stages and the lanes run on the core clock with no gate. Only the evaluator and the
product slices sit behind clock gates, so the zeroizer's words pass whatever those gates do.

Format error
------------

The loader checks each beat one cycle after the edge that takes it. At the first beat that breaks
the frame format (nonzero bits 63:36, ``tlast`` before the last beat, or no ``tlast`` on it) it
raises its error at once: the sequencer ends the candidate with FORMAT_ERROR and the zeroizer starts
a fresh sweep, three edges after the edge B that took the bad beat. The loader then drops every
beat up to and including the next one with ``tlast``, with ``s_axis_tready`` in the pattern of a
load and no write to any SRAM, however long the source stalls. The loader forms ``s_axis_tready``
from the registered beat, so it falls in the cycle after the edge that takes a beat with ``tlast``,
and the next frame's first beat is never taken with the dropped one. While it drops, the sequencer takes no
start, so a START that the register file accepts in that time is held until both the drop and the
read-back have ended. A beat after the ``tlast`` is the next frame's, and it waits with
``s_axis_tready`` low until a START is taken. A core reset ends the drop, as it ends a load.

Read-back
---------

CHECK reads every address once and ORs every bit into the zeroize error (review item R6). Without it
the sweep would be visible at no port, because the next candidate overwrites every address before it
reads it. The read-back runs only outside a core reset, because it reads the matrix through the
sequencer's command registers, which the reset clears.
* Support and polynomial SRAMs: address step in cycle step of CHECK. The read data is valid in the
  next cycle, when the memory check flop says so, and its OR is registered as memory nonzero.
* Matrix SRAMs: the sequencer's lane command registers take a fourth source, a read of all six
  tiles with capture at address step, for step 0 to 255. Each lane reads all of its tiles at once
  and takes their OR into its read register, and the zeroizer ORs each lane's read register into
  its lane nonzero flop. Several tiles are ORed in one word, which would hide which tile holds a
  bit, but only whether any bit is set matters.

A lane's read path is an AND-OR over its tiles. Each tile's read data is gated by that tile's read
enable, delayed to the cycle of the data, and the gated words are ORed, so the path picks the one
tile read during a pass and ORs every tile of the lane during the read-back.

The read-back command loads only the lanes' tile read enables and addresses, their access and data
stage registers and their read registers. The central pivot register takes a word only on the pivot
capture, which the sequencer raises in cycle 3 of a pass in ELIMINATE, so the pivot registers, the
search and the rank-failure flag never see a read-back word. The rank-failure flag acts only at the
end of a pass in ELIMINATE, FAIL_PIVOT is written only there, and the result bits and events only at
a candidate's end (review item E6).

================  ============================================================================
Cycle of CHECK    Event (j = 0..2,047)
================  ============================================================================
j                 support address j and polynomial address j mod 64 read; for j < 256 the
                  zeroizer asks for matrix address j
j + 1             support and polynomial data valid, their OR registered as memory nonzero;
                  the sequencer's command register holds the matrix read
j + 2             zeroize error takes memory nonzero; every tile reads matrix address j
j + 3             matrix read data ORed over each lane's two tiles
j + 4             read registers hold the words, lane nonzero registered
j + 5             zeroize error takes lane nonzero
2,049             last error update (support address 2,047); CHECK ends and ZEROIZE_CHECKED
                  is set on the edge that ends this cycle, E + 4,098
================  ============================================================================

A register named in a row takes its value on the edge that ends that cycle.

A nonzero word sets the error and CHECK goes on to its end. The error does not stop a start. The
host reads it in STATUS and can clear it only with a core reset, which sweeps again.


Schedule
--------

Cycle k of the sweep lies between edges E + k and E + k + 1, and a write in cycle k is taken by its
SRAM on edge E + k + 1. For a sweep that no reset meets:

===================  =======================================================================
Edge or cycle        Event
===================  =======================================================================
edge E               result bit set, core busy falls, zeroizer enters SWEEP, a fresh sweep
cycles 0..2,047      support address k written in cycle k
cycles 0..2,047      polynomial address k mod 64 written in cycle k
cycles 2..1,570      matrix bus words leave the zeroizer
cycles 15..1,574     matrix tile writes
edge E + 2,048       last support write taken, ZEROIZED set, CHECK starts
edge E + 4,098       CHECK ends, ZEROIZE_CHECKED set, zeroizer IDLE
edge E + 4,099       a start held through CHECK is taken by the core
===================  =======================================================================

For a format error, E = B + 3, so every address is zero on edge B + 2,051.

A core reset. Let R0 be the first core edge that samples ``core_rst_n`` low and R the first that
samples it high again. The synchronizer asserts ``core_reset`` from edge R0 + 1 to edge R + 1, and
the zeroizer sees it one edge later, in the cycles from R0 + 2 to R + 1. On edge R0 + 3 a zeroizer
that was IDLE or in CHECK enters SWEEP with both intervals whole, and it writes support address
2,047 in the cycle after, so with the reset held the sweep writes one address a cycle from the top
down and its last write is taken on edge R0 + 2,051. A zeroizer that was in SWEEP writes from the
top of its interval from cycle R0 + 2. When the reset ends before the sweep, the writes from cycle
R + 2 come from the bottom, still one a cycle, so the last pending address is written no later than
with the reset held: every address is zero on edge R0 + 2,051 at the latest, for a reset of any
length.

When core edge X samples ``ctrl_rst_n`` low, the second synchronizer asserts its copy in cycle
X + 1, and ``ctrl_seen`` takes that copy in the cycles from R0 + 2 to R + 1. ``ctrl_seen`` is
therefore set when a core edge from R0 + 1 to R samples ``ctrl_rst_n`` low. With ``ctrl_seen`` the
restart comes on edge R + 3, and cycle R + 2 writes nothing. The restart keeps the pending interval
and its order, so every address is zero one edge later than without it, by R0 + 2,052, and it owes
2,048 writes from edge R + 3, so ZEROIZED is set on edge R + 2,051.

===========================  ===============================================================
Case                         Release and after
===========================  ===============================================================
reset ends in mid-sweep      the sweep goes on from the bottom; ZEROIZED on the edge that
                             takes its last write, by R0 + 2,051; read-back 2,050 cycles
reset ends after the sweep   HELD; CHECK starts on edge R + 3 with ZEROIZED set, no second
has ended (R >= R0 + 2,049   sweep; ZEROIZE_CHECKED on edge R + 2,053
for a fresh sweep)
a core edge from R0 + 1 to   a restart on edge R + 3; ZEROIZED on edge R + 2,051,
R samples ``ctrl_rst_n``     ZEROIZE_CHECKED on edge R + 4,101
low, or power-up
===========================  ===============================================================

ZEROIZE_ERROR reads 0 from the reset until the read-back after it finds a nonzero bit. START is
refused while CORE_RESET or BUSY is 1 or ZEROIZED is 0, held while the read-back runs, and taken by
the core on the edge after CHECK ends.

Example: sweep after a retry
----------------------------

The rank-deficient test case fails at pivot 41. Its frame's last beat is taken on edge B, the fill
and 42 passes follow, and the candidate ends on edge E = B + 67,666 + 42 x 1,036 = B + 111,178.
Cycles are counted from E as in the schedule, so cycle -1 lies between edges E - 1 and E.

=====================  =============================================================
Cycle or edge          Event
=====================  =============================================================
cycles -1,037..-2      pass 41, its cycles 0 to 1,035
cycle -1               the sequencer in DONE
edge E                 STATUS.RETRY set, SWEEP starts
edge E + 1             the acknowledge falls, and STATUS.BUSY with it
cycle 0                support and polynomial address 0 written
cycles 0 and 2         the pass's last two tile writes in each lane
cycle 2                bus word 0 leaves the zeroizer
cycle 4                bus word 0 reaches lane 0, whose write register starts to
                       shift zeros
cycle 15               tile 0 address 0 written with zeros in all three bands
cycle 1,574            tile 5 address 255 written, the matrix is clear
edge E + 2,048         last support write taken, ZEROIZED set, CHECK starts
cycle 2,052            first matrix read data in the lanes' read registers
edge E + 4,098         CHECK ends with ZEROIZE_ERROR still 0, ZEROIZE_CHECKED set
=====================  =============================================================

A host that polls STATUS reads RETRY = 1 from a read on edge E + 1, BUSY = 0 from E + 2, ZEROIZED = 1
from E + 2,049 and ZEROIZE_CHECKED = 1 from E + 4,099. A START written between E and E + 2,048
answers SLVERR. A START written on the first control edge after E + 3,000 answers OKAY and is held,
and the core takes it on edge E + 4,099.

Cost and placement
------------------

The new logic is the zeroizer (199 flops, its intervals, counters and decodes), the OR trees over the
three lanes' read registers (2,304 inputs), and one select at each drive point: the 81 column bus
stage-0 flops, the sequencer's lane command flops, and the address, write-data and enable pins of the
support and polynomial SRAMs. The masked start request reaches every register that takes a start
(the phase, the acknowledge, the busy and result bits, CANDIDATES and the load start), and the
register file gets the three STATUS bits and the refusal. Release 1.1 adds the intervals and the
restart, and changes the reset terms of the bus valid flops, the 18 tile write enables and the
loader's error flop. Synthesis at the slow corner, with the settings of the frozen design, gives the
following.

=====================  ========  =========  ====================
Netlist                Cells     Flops      Cell area (um2)
=====================  ========  =========  ====================
frozen (RTL freeze)    91,571    23,551     14,071
ECO, release 1.0       92,669    23,593     14,192
ECO, release 1.1       94,181    23,750     14,332
1.1 against frozen     +2,610    +199       +261
=====================  ========  =========  ====================

The intervals first had their compares on the pointers' own paths, twelve gates deep, and the routed
ECO missed setup by 124 ps on them. With the compares registered one cycle ahead and the reset taken
through the zeroizer's own register, synthesis puts the whole netlist inside the clock on its
estimate of the wires, and the routed ECO meets setup by 97.2 ps at SS (run eco-record-1.1). Each lane's OR tree
and lane nonzero flop belong in that lane's channel beside the read register, and the rest in the
west channel between the support and polynomial SRAMs and tile 0, where the frozen placement leaves
room; the layout ECO guides the zeroizer's registers there and spreads the new cells so that no
placement bin passes 60% (the dense lane channels, whose tracks the frozen routes fill, overflowed
by 875 gcell edges when the zeroizer's cells gathered there). The ECO stage swaps the new flops to
scan flops and stitches them into the 16 chains, which stay within one flop of each other, and the
scan-shift check runs on the ECO netlist (review item E7). The new flops are clocked in groups of at
most 16 from new leaf buffers, each a copy of the nearest frozen leaf buffer and driven from that
buffer's own input net, so they sit at the depth of the frozen leaves; hung on the frozen leaves
themselves, 199 flops slowed six leaves' edges to 138 ps against the 60 ps limit.

What a sweep leaves in registers
--------------------------------

The requirements name the SRAMs only, and the sweep clears only them and the registers on its way.
Other registers keep candidate data after a sweep, as listed below (review item E10). Clearing them
would change several thousand more registers of the frozen layout.

=====================================  ========================================================
Registers                              Content after a sweep
=====================================  ========================================================
column bus stages, lanes' write and    zeros, from the sweep and the read-back
read registers
loader input flops                     whatever the stream pins carry, the frame's last beat
                                       while the DMA holds it
loader coefficient and support word    the last polynomial coefficient written and the last
                                       support beat (a_3486 and a_3487)
evaluator                              the last a_j, g(a_j) and the terms of its inversion,
                                       and the last power; its column register empties as its
                                       words leave
central pivot register and the three   the last pivot column, a column of the partly reduced
channel copies                         matrix, and mask unit 0's search registers parts of it
product slices                         after a key, band words of H columns 3,486 and 3,487
                                       and partial sums of the last two key columns
staging register and staging SRAM      public-key words only
=====================================  ========================================================

Testing
-------

The testbench sees the sweep through STATUS and through the SRAM models, which report every write
to a package that the bench reads. It opens a window at each abandonment edge of the interface
document and checks, on that window's bound edge, that every word of the 20 swept SRAMs has been
written with zeros since and that no nonzero word was written after it; for a core reset that
outlasts the bound this is checked while the reset is still held. It prints the worst distance from
an abandonment edge to the edge on which the last pending word became zero as ``FIGURE
zeroize_cycles``, which must not pass 2,100 (sign-off's goals take the workload run's and the worst
over all runs). The runs give core resets of 16, 100, 2,100 and 10,000 cycles in mid-load,
mid-elimination with the matrix full, mid-product and mid-sweep, released in mid-sweep and held past
it; format errors in the polynomial and the support part with the source stalled 10,000 cycles after
the bad beat, a START and beats during the drop, and the next frame taken whole; a control reset
during a sweep under a held core reset and during a drop; both resets from a random start of the
design's flops and SRAM models; and an access in the first cycle after each reset. STATUS and START
are probed on the exact edges that the interface document gives. The reference model has a
cycle-by-cycle model of the zeroizer, whose tests sweep the reset's length and position and random
power-up registers.

Reference model and test cases
==============================

model/kgen_model.py implements the field, the columns, the pass rule and the product exactly as
above, and the frame and beat formats of the interface document. A whole key takes about 1.3 s. Its
command line also dumps H columns and the matrix after a chosen pass, in the tile, address and band
layout of the matrix SRAMs, for debugging the RTL.

tests/cases/gen_cases.py draws seeded candidates (a random permutation of the field, its first 3,488
elements, and a random irreducible monic g of degree 64) and writes the first full-rank one, its key,
and a rank-deficient copy whose a_41 repeats a_23, so that it fails at pivot 41. Seed 7 gave the
first full-rank candidate after seven seeds, where 3.5 are expected on average. tests/test_model.py
checks the model against an independent GF(2) solve and direct field arithmetic.
