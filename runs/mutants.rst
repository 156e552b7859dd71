Mutant survivors
================

The mutant check of sign-off (``signoff run signoff/kgen.toml -j 4 --only mutants``) draws 30
mutants over all modules and 20 more in control logic, and runs the ten bench runs against each of
them. The run on commit ee282b9 caught 28 of 30 and 18 of 20, which passes the bars of 85% and
70%, and left four survivors:

====  =======  ==========================================  =========================================
No.   Draw     Change                                      Outcome
====  =======  ==========================================  =========================================
19    all      the pivot search never marks row group 20   caught by a new rank-deficient candidate
               (rows 320 to 335) below the pivot's group   in the retry run
               (``kgen_mask_unit.sv:64``)
27    all      lane 1's ``store_eliminate`` resets to 1    no port output changes; proved for core
               (``kgen_lane.sv:81``)                       resets of the specified length
104   control  the evaluator's front end leaves DONE when  no port output changes; argued, and the
               the power unit refuses the column           port traces of all ten runs are identical
               (``kgen_evaluator.sv:225``)
108   control  ``pass_index`` still counts at the end of   no port output changes; argued, and the
               pass 767 (``kgen_sequencer.sv:264``)        port traces of all ten runs are identical
====  =======  ==========================================  =========================================

Mutant 19: a search that reaches far below the pivot
----------------------------------------------------

Stage A of the search marks every 16-row group below the pivot's own group that holds a one of the
pivot column. The mutant clears the mark of group 20 whenever the pivot lies in groups 0 to 19. This
changes the result only when the pivot column has a zero at row p and all its ones below p lie in
rows 320 to 335. If any other row below p holds a one, the search adds that row instead, and
Gauss-Jordan elimination reaches the same inverse by another route. In a random matrix the ones
below the pivot are spread over all the rows below it, so none of the bench's three matrices comes
close.

``tests/cases/gen_distant_row.py`` builds a candidate that does. It takes 64 support elements a_j,
solves the Vandermonde system sum_j y_j a_j^i = [i = 27] over GF(2^12) for the weights y_j, and
interpolates g = x^64 + h with g(a_j) = 1 / y_j. Columns 0 to 63 of H then add up to a vector whose
only one is row 324 (bit 0 of value 27), so pass 63 opens with a zero at row 63 and a single one
below it, at row 324, seventeen groups down. Column 64 repeats column 0, so the candidate fails at
pivot 64. The engine never checks that g is irreducible. The generator checks both facts against
the reference model before it writes ``distant_row_frame.hex`` and ``distant_row_pivot.hex``.

The retry run now takes this candidate after the one that fails at pivot 41, and expects RETRY,
FAIL_PIVOT = 64 and ELIM_CYCLES = 65 x 1,036 = 67,340. With mutant 19 the run fails::

    BENCH FAIL at core cycle 248215: FAIL_PIVOT reads 0x0000003f after a rank failure on a distant row, expected 0x00000040
    BENCH FAIL at core cycle 248219: ELIM_CYCLES reads 0x00010300 after a rank failure on a distant row, expected 0x0001070c

The candidate adds about 136,000 core cycles (load, fill and 65 passes) to the retry run.

Mutant 27: a lane flag's reset value
------------------------------------

``store_eliminate`` is the last stage of a lane's eliminate pipeline and enables the write back.
With a reset value of 1 in lane 1, the first cycle after a core reset enables a write of the tiles
that ``store_tile`` selects. After a core reset of the specified 16 cycles the sequencer's commands
have been 0 long enough to clear ``store_tile``, so no write happens, and only the idle tiles'
address takes ``store_address`` for one cycle. A reset shorter than six cycles during the
elimination lets one write back finish, the one that was in flight when the reset came. That write
lands in a tile that the next candidate's fill rewrites at every address before any read, so no port
can show it either.

We proved the first part with Yosys and ABC on a miter of the RTL and a scratch copy with the
mutant applied. Both are read as sign-off reads them, flattened, and cut at the SRAM macros, the
mask units, the evaluator, the loader, the product slices, the staging unit, the register file and
both reset synchronizers. A cut module's outputs become inputs shared by the two copies and its
inputs are compared, which allows more than the real modules do. Every compared signal must be
equal in every cycle from a start of zeros, with SRAM addresses compared only while the macro is
enabled and write data only while it writes, and with every core reset lasting at least 16 cycles.
After sequential sweeping 266 latches were left, and the property was proved in 0.1 s. Without the
reset bound the same miter fails 9,242 cycles deep, two cycles after a core reset of a single cycle,
which is the short reset above.

Mutant 104: one more cycle in DONE
----------------------------------

The front end takes exactly 73 cycles from an accepted request to DONE (support read, 64 Horner
steps, five inversion steps). A column holds the power unit for 76 cycles from its load, 64 fill
shifts and 12 words, and the unit accepts the next column in the cycle of the last word. The
sequencer's request needs one cycle in IDLE to be registered, so the next request comes two cycles
after a load at the earliest and reaches DONE at load + 75. The RTL waits there for one cycle.

With the mutant the front end stays in DONE in the cycle after the load, because power_accept is
still 1 there, and falls to IDLE one cycle later, when the power unit is filling. Its next request
comes one cycle later and reaches DONE at load + 76, exactly when the power unit accepts. A request
that comes later reaches DONE after that cycle in both designs. Every column is therefore loaded in
the same cycle, and the words and everything behind them are the same. The mutant could only lose a
column by reaching DONE while the power unit is busy, and its own loop of 3 + 73 cycles covers the
unit's 76. What moves by one cycle is internal: ``column_ready``, the sequencer's request counter
and the evaluator's reads of the support and polynomial SRAMs.

We first expected a slower fill and added a bound on it to both rank failures of the retry run.
From the last input beat to the rise of ``irq`` for RETRY the bench takes off (p + 1) passes and
requires the rest to be at most 768 x 12 + 768 x 76 + 256 = 67,840 cycles. That is the fill of the
Kanab-KGEN specification (Phases and cycle counts), with room for the first H column, the column bus
and the event's way to ``irq``. The RTL gives 67,671 cycles, with and without the mutant::

    rank failure at pivot 41: 111183 cycles from the last beat to irq, 67671 left for the fill
    rank failure at pivot 64: 135011 cycles from the last beat to irq, 67671 left for the fill

Because the SRAM reads move, a miter with the macros cut out at their pins is not equal, and
sign-off's own proof cannot settle the mutant. We compared the ports instead. A copy of the bench,
kept outside the repository, printed every change of every output with its core cycle, and all ten
runs gave identical traces with and without the mutant: 127,258 changes in all, among them the
32,640 key beats of the workload and backpressure runs. This covers the bench's stimuli only and is
not a proof.

Mutant 108: the pass index after the last pass
----------------------------------------------

At the end of pass 767 the RTL keeps ``pass_index`` at 767 while the phase moves to PRODUCT. The
mutant lets it step to 768 at that edge. The phase still moves and ``key_start`` makes its own
comparison, so the product runs as before. The index then stays at 768 through the product, DONE,
IDLE and LOAD, and the first fill cycle of the next candidate sets it to 0. Its readers use it only
during the elimination: the pivot read address, FAIL_PIVOT, the mask unit's search and masks, the
pivot tile select, and through the masks the lanes' row selects. The 768 reaches a lane's
``pivot_row`` three cycles into the product and its ``sum_bit`` four cycles in, while the last write
back of pass 767 takes its data in the second cycle. In the next fill the masks are equal again
after nine cycles, long before the elimination, which waits for the whole fill of about 67,700
cycles.

The same port trace comparison as for mutant 104 gave identical traces in all ten runs.

We also tried to prove it with a miter like the one for mutant 27, with the mask units kept in and
the 768-bit data registers of the lanes, the mask units and the pivot register cut at their inputs.
The argument above went in as an invariant: the index differs only as 767 against 768 outside the
elimination, each mask register only outside the elimination or in the first cycles of the fill, and
the lane pipeline reads the masks only while they agree. Bounded model checking found no difference
in the first five cycles, but ABC's pdr did not settle the property in runs of up to about an hour
on 1,862 latches, and 3-step induction was undecided too. This mutant therefore rests on the
argument and the traces, not on a proof.

Figures
-------

====================  ======================  ======================
Draw                  commit ee282b9          with the new case
====================  ======================  ======================
all modules (30)      28 caught (93.3%)       29 caught (96.7%)
control logic (20)    18 caught (90.0%)       18 caught (90.0%)
====================  ======================  ======================

The final runs, after the bench change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  bench        14 of 14 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 849 s
            note: survivor 27 (all): rtl/kgen_lane.sv:81: bit 0 of a constant inverted in 'if (reset) begin', in the logic of gen_lane[1].u_lane.store_eliminate
            note: survivor 104 (control): rtl/kgen_evaluator.sv:225: u_evaluator.power_accept inverted as the condition of 'front_state <= FRONT_IDLE;', in the logic of u_evaluator.front_state
            note: survivor 108 (control): rtl/kgen_sequencer.sv:264: 'pass_index == 10'(ROWS - 1)' stuck at 0 as the condition of 'phase <= PRODUCT;', in the logic of u_sequencer.pass_index

The draw did not move, and mutant 19 is now caught by ``test=retry,seed=1``.

Mutants 27, 104 and 108 change no port output, so no bench can catch them, and the control figure
stays at 18 of 20. The bench's ten runs took 23.6 s in Verilator, against the limit of 40 s.

Not checked: mutants 104 and 108 have no proof. The claim for mutant 27 with resets shorter than
six cycles rests on the fill rewriting every matrix address, which was read from the sequencer and
not proved. The port trace comparisons cover only the bench's stimuli. The proof for mutant 27 cuts
modules and macros, so their own behaviour is left out of it. The miters, trace bench and scripts
were scratch work and are not kept in the repository.
