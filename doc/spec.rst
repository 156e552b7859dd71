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
                          evaluator  (one H column every 85 cycles)
                              |
                         column bus  (64 bits, registered through the channels)
                          /        \
      fill: A tiles (18 x 256x256)   product: h vectors to the slices
                 |                              |
         lanes + mask units  <----->   product slices (A^-1 tiles)
         (elimination)                          |
                                       reduction chain --> staging SRAM (64x256) --> m_axis

A candidate runs through four phases. The loader writes the frame into the polynomial and support
SRAMs. The evaluator then produces columns 0..767 of H, which fill the A half of the matrix SRAMs
while each lane writes identity columns into its I half. The lanes eliminate in 768 pivot passes,
after which the I half holds A^-1. Finally the evaluator regenerates columns 768..3487, two per
batch, the product slices multiply them by A^-1, and the key streams out through the staging SRAM.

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

Pass p (p = 0..767) uses the pivot column v, which is column p as it stands after pass p-1. Every
column word w of [A | I] (1,536 columns) is rewritten as follows.

1. The add mask a is the one-hot of the first row r > p with v[r] = 1, and is used only if
   v[p] = 0. Otherwise a = 0.
2. The row mask is m = a | onehot(p).
3. The new row p of the column is b = parity(w & m).
4. w'[p] = b, and w'[r] = w[r] ^ (v[r] & b) for every r != p.

If v[p] = 0 and no row below p has v[r] = 1, the matrix is singular and the candidate ends with a
rank failure at pivot p. Adding row r into row p when v[p] = 0 replaces a row swap, so that every
column takes the same path in every pass and the timing does not depend on the key. Since m has at
most two ones, b is simply w[p] ^ w[r]. We still build it as an AND with m and a parity tree,
because that selects the two bits with no 768-way multiplexer.

A small example with four rows, pass 0, v = 0110 (row 0 on the right):

==========  ========  =====  ==========
Column w    w & m     b      w'
==========  ========  =====  ==========
0110 (v)    0010      1      0001
1010        0010      1      1101
0001        0001      1      0111
1111        0011      0      1110
==========  ========  =====  ==========

Here v[0] = 0 and the first one below is row 1, so m = 0011, and every column with b = 1 adds v into rows 1 to 3.

When all 768 passes succeed, columns 0..767 hold I and columns 768..1535 hold A^-1. Key column j
(j = 0..2719) is A^-1 times H column 768 + j, which is the XOR of the A^-1 columns selected by the
ones of that H column.

Matrix layout and lanes
=======================

The matrix sits in eighteen 256x256 SRAMs, three row bands by six column tiles. Tile t (0..5) holds
columns 256t..256t+255 of [A | I] at addresses 0..255, and band b (0..2) holds rows 256b..256b+255.
A column word is the three band macros of one tile read at one address. Tiles 0 to 2 hold A and
tiles 3 to 5 hold I, which becomes A^-1. Tile t belongs to lane t mod LANES.

LANES is a parameter of 2, 3 or 6, and 3 is the planned value. A lane reads and rewrites one column
every two cycles, so the 1,536 columns of a pass take 3,072/LANES cycles, and with the 12-cycle
pivot turnaround a pass takes 3,072/LANES + 12 cycles (1,036 with three lanes, 524 with six). Each
lane works its tiles in increasing order, so its A tiles come before its I tiles.

Lane pipeline
-------------

The tiles are single-port, so reads and writes of one lane must never fall in the same cycle.

=====  =============================================================================
Stage  Work
=====  =============================================================================
R0     address, chip enable and write enable registered beside the tile
R1     read data captured, AND with m and a 256-input XOR tree per band beside each band macro
R2     the three band parities combined into b, and b registered once per band
R3     b fanned out over the 256 bits of each band, w' formed into the write register
R4     w' held in the write register
W      w' written back, five cycles after its read
=====  =============================================================================

A lane reads a column in every odd cycle of the pass (1, 3, 5 ...), so a write at read + 5 falls
in an even cycle (6, 8, 10 ...) and never meets a read. With a write at read + 4, column c would be
written in the read slot of column c + 2, which is why the write register holds w' one cycle more.

Pivot turnaround
----------------

Twelve cycles run from the read of the next pivot column to the first read of the pass.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
pivot column read from its A tile                           1
read data captured                                          1
hop to the central pivot register                           1
hop to each lane channel                                    1
prefix OR per band and carry between the bands              3
mask registers (a, m, onehot(p) and v)                      1
two fan-out register levels to the lane bits                2
first read of the pass issued                               1
spare                                                       1
**total**                                                   **12**
==========================================================  ======

Column p + 1 is written during pass p while its lane works its A tile, at most 528 cycles into the
pass, so with three lanes it has been in its tile for at least about 508 cycles when pass p + 1
opens. The
last I-tile writes of a pass land about five cycles into the next turnaround. They go to I tiles
while the pivot is read from an A tile, and the lane masks change only from turnaround cycle 8, after
those writes have left R3. With six lanes this slack is gone and the pivot has to be forwarded from
the write register.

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
fill           768 columns at about 85 cycles each                     about 65,300
eliminate      768 passes of 1,036 cycles                              795,648
product        1,360 batches of 256 cycles                             348,160
**total**      full-rank candidate                                     about 1,210,000
=============  ======================================================  ===========

At 850.3 MHz a full-rank candidate takes about 1.42 ms. A rank failure at pivot p ends the candidate
after (p + 1) x 1,036 elimination cycles. For a random A, column c lies in the span of the columns
before it with probability 2^(c - 768), so failures come almost always in the last few pivots (the six
failures met while generating the test cases were at pivots 764 to 767). A failed candidate therefore
costs about 862,000 cycles, and a key of 3.5 candidates on average about 3.4 million cycles or 4.0 ms.

Memories
========

Every memory is a single-port macro with one access a cycle. Read data is valid only in the cycle
after the read, because the macro model drives X otherwise. Each is used behind its own wrapper
(``kgen_sram_*``), whose chip enable is read enable OR write enable.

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

Both clocks are divided outside the block from one root, and each control rising edge is aligned with
every second core rising edge. The crossings are therefore ordinary 2:1 paths, timed by STA, and carry
no synchronizers. No logic may depend on which core edge a control edge falls on, so every signal from
one domain to the other is either a level held until the other side has answered (four-phase
request and acknowledge) or a register value that is stable while it is read.

At the slow corner, 1,176 ps less 35 ps of uncertainty and about 50 ps of 5% OCV leaves about
1,090 ps of each core cycle. The SRAM clock-to-output is 218 ps at the typical corner (240 ps
derated) and its setup 55 ps derated, which is why the read data is captured in R1 next to the macro
and the parity tree has its own stage.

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
are reset, datapath registers are not. Every clock gate is forced open while its domain's reset is
asserted (enable = enable OR reset), so that registers behind a gate see the reset edges even when
the gate was closed or held a random state at power-up.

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
unit and the product slice of its A^-1 tile) holds about 8,500 flops and 10,700 gates, so three
channels come to about 57,600 cells. With the loader, evaluator, sequencer, register file and staging
we expect about 60,000 cells before hold and clock-tree buffers, and about 14,000 um2 of cells with
scan flops (25,000 flops at 0.3645 um2 alone take 9,100 um2). The requirements plan about 48,000
cells (Kanab-KGEN requirements, Size), so after the first synthesis LANES is set to whichever of 3
and 6 comes nearer that figure. SRAM input hold is handled by the clock tap, but scan-shift hold
adds buffers on top of the estimate.

Outline
-------

Utilization counts the standard-cell area plus the macro area over the core area:

.. code-block:: text

   core area = (55,279 + 14,000) / 0.53 = 130,700 um2
   height    = sqrt(130,700 / 1.2)      = 330 um
   width     = 1.2 x 330                = 396 um

The die is about 400 x 333 um. The outline is fixed at RTL freeze from the synthesized area, and every
coordinate below scales with it.

Floorplan
=========

The matrix takes the east part of the core, from x = 70 um to the east core edge, as three lane
groups. Each group is [tile k mirrored (MY, pins east) | lane channel | tile k + 3 (R0, pins west)],
so a tile and its A^-1 partner face one channel, and every tile's 768 bits of read and write data
stay inside that channel. Six macro columns take 199.5 um, which leaves three channels of about 42 um.
The three bands are stacked with band 0 at the bottom, from y = 45 um up to the lower edge of the
keep-out at y = 297 um, so the east tile column runs flush with the east core edge below the
keep-out.

A channel is 42 x 252 = 10,600 um2 and holds the lane, its mask unit and one product slice, about
4,300 um2 of cells, or about 41% before scan growth and the ECO.

Two lanes would put a lane's third tile in another channel, with about 1,280 wires per band crossing
abutting macros where only M6 runs horizontally, so LANES = 2 needs a different floorplan.

Other regions:

* Keep-out: the north-east 36 x 36 um of the die (x 364..400, y 297..333 in the first cut), with no
  cells or macros and routing blockages on M1 to M5, supply straps included.
* West strip (x < 70 um): the register file and AXI4-Lite pins in the north, the input-stream pins
  and loader at mid height, the support SRAM upright at x = 8 um (MY, pins east) with the polynomial
  SRAM beside it, and the evaluator between them and the first lane group. The clock and reset pins
  are at mid height.
* South strip (y < 45 um): the staging SRAM in the south-west corner, the reduction chain along the
  strip, the output-stream pins on the south edge west of x = 130 um and the scan pins spread east
  of them.
* Pivot bus: 768 bits in three 256-bit band segments, running east-west on M6 over the macros at the
  height of their band, with one register per channel.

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
M1 and M2      0.018       0.54 (row rails)     M5      0.7
M5             0.12        10.8                 M6      1.9
M6             0.288       10.8                 M7      0.6
M7             0.288       10.8                 M8      0.7
M8             1.0         10.8                 M9      0.8
M9             2.0         21.6                 pins    0
vias (stacks)                                           2.6
**total**                                               **7.2**
=============  ==========  ===================  ======  ====================

The via figure counts one cut per rail crossing from M2 to M5 and as many cuts as the overlap of
two straps holds above that, with the platform's via resistances.

The estimate is 7.2 mV against the 21 mV limit, a margin of almost three times, which covers the
uncertain upper-layer resistance and a workload hotter than expected. The straps take 2% of the M5
tracks and 5% of M6 and M7, where the signals run, and 19% of M8 and M9. VDD and VSS have the same
straps, so each rail sees this drop on its own. The block is hardened as one flat level, so the
whole 3% belongs to this grid.

Clock tree and scan
===================

``core_clk`` enters at mid height on the west edge and drives about 25,000 flops and the 21 macro
clock pins, which are tapped about 60 ps early as described under Clocks. ``ctrl_clk`` drives a few
hundred flops in the west strip, and its tree is built to the core tree's mean insertion delay within
20 ps, so that the 2:1 crossings see little skew. Clock gates (``ICGx1_ASAP7_75t_R``, test enable on
``scan_en``) sit on the evaluator and on each product slice.

There are 16 scan chains, balanced within one flop, so each holds about 1,600 flops and a load takes
about 16 us at 100 MHz. They are stitched by location after the first global placement, start and end
on the south edge, and carry a lockup latch where a chain passes from one clock tree to the other. A
synchronizer's first stage never ends a chain. ``scan_out`` is tied low in the RTL until the chains
are stitched.

Vt and layers
=============

LVT and RVT cells are used freely, and SLVT cells on at most 25% of the cells. Signals route on M1 to
M7, and M8 and M9 carry supply only.

Zeroization (planned ECO)
=========================

After the frozen design closes, a late change adds zeroization. After every candidate, whether it
ends with a key, a retry, a format error or a core reset, every address of the 18 matrix SRAMs, the
support SRAM and the polynomial SRAM must read zero within 2,100 core cycles. The change is made as an
ECO on the frozen database, with its own sign-off variant of ``kgen`` under the same limits, and the
outline, pins and macro placement stay as frozen.

The support SRAM alone needs 2,048 write cycles, so the sweep must start within 52 cycles of the
candidate's end. The matrix SRAMs (256 addresses each) and the polynomial SRAM (64) are cleared in
parallel with it. The matrix write-data registers already take a one-hot or an evaluator word, so
clearing adds a select rather than a new path, and the placement density near the SRAM control
registers is kept below 70% to leave room for it.

A sweep would be visible at no port, because the next candidate overwrites every address before it
reads it. A read-back pass after the write sweep therefore ORs every word into a sticky error bit,
which the testbench checks along with the completion time.

The sweep behaves as follows.

1. The candidate ends and the sweep starts within 52 cycles. STATUS.ZEROIZED (bit 5) reads 0.
2. The write sweep ends within 2,100 cycles of the candidate's end, and ZEROIZED is set.
3. The read-back pass follows. A nonzero word sets STATUS.ZEROIZE_ERROR (bit 6), which stays set
   until a core reset.
4. A START is refused with SLVERR while ZEROIZED = 0. A START accepted after ZEROIZED is set, while
   the read-back is still running, is held and runs when the read-back ends. BUSY reads 1 from its
   write response as for any accepted START.

A core reset also leaves key material behind, so the zeroizer resets into its sweeping state.
ZEROIZED reads 0 after a core reset until that sweep's writes end, and the sequencer ignores a start
while the zeroizer sweeps. This also avoids the deadlock that a reset value of "not done" with no
sweep would cause at power-up.

A frame dropped for a format error still ends its candidate (as aborted), so the sweep follows it
and no part of g or the support is left behind.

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
