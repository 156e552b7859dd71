Bench checks for reset ports, cycle counters and the power-up sweep (run bench-reset-counters)
==============================================================================================

Three defects had passed the bench: ports that still took a transfer in the first cycle of a
synchronized reset, ELIM_CYCLES and PRODUCT_CYCLES counting in place while their phase ran, and,
in the ECO, a power-up state that left every matrix column unswept while ZEROIZED still set. The
RTL mends were already in. We added a check for each to the bench, written from the interface
(Resets, Read-only registers, Zeroization) and the specification (Resets, Zeroization), and ran
each against the RTL of commit 12f56d7 and against the mended RTL.

What the checks do
------------------

The monitors used to allow a port to stay busy until the fifth edge of a reset. They now require
``s_axis_tready`` and ``m_axis_tvalid`` to be 0 from the cycle after core edge R0 + 1, and every
AXI4-Lite ready and valid output and ``irq`` to be 0 from the control cycle after the control edge
that follows Q0. Three stimuli were changed so that these cycles find the ports busy. A core reset
during a load keeps the source's beat offered over the reset's first two edges before the one-beat
frame comes. A core reset in the product phase falls once the first beat of a 256-bit word is taken,
so that the word's last beats are still on offer. The control reset with a write and a read response
outstanding now also has ``irq`` raised by an enabled format error.

The retry tests read ELIM_CYCLES beside every STATUS poll of a rank-deficient candidate (every 256
control cycles), and it must hold the previous candidate's value until the elimination ends. The
backpressure tests read both counters every 5,000 core cycles through the second key's fill,
elimination and first product batches, and both must hold the first key's values. Only the first
wrong read of a phase is reported.

The ECO bench has a new test, ``powerup``, which the plusargs list does not run. After a power-up at
the minimum pulses it requires ZEROIZED first read after edge R + 2,051, ZEROIZE_CHECKED after
R + 4,101, ZEROIZE_ERROR 0 on every STATUS read, and every address of the 20 swept SRAMs written with
zeros by then (the bench's SRAM watch). ``make eco-powerup`` runs it in the simulator with
``tests/powerup/kgen_powerup_state.sv``, which forces the zeroizer into SWEEP on word 11 with
``word_done`` 0 and 2,000 support writes owed at time zero and releases it before the first edge.
Every other flop and memory of the block starts random from a pinned seed. The target takes about a
second and is called by ``make ci-eco`` and by the ECO part of ``make signoff``.

Runs
----

Each configuration was run with ``signoff run ... -j 4 --only lock,design,bench``, once on this branch
and once in a worktree of 12f56d7 with the new bench files copied in. The lock check was n/a, since
no locked copy lies beside the worktrees.

=====================  =======================================  ========================================
Run                    RTL of 12f56d7                           mended RTL
=====================  =======================================  ========================================
frozen bench           FAIL, 9 of 14 items: backpressure,       PASS, 14 of 14
                       retry and resets 1 to 3 fail
ECO bench              FAIL, 9 of 16 items: backpressure,       PASS, 16 of 16
                       retry, resets 1 to 3 and zeroize 1, 2
                       fail
``make eco-powerup``   fails, exit 2                            passes
=====================  =======================================  ========================================

Lines from the runs on the old RTL, first the resets, retry and backpressure runs of the frozen bench:

.. code-block:: text

   BENCH FAIL at core cycle 179: s_axis_tready high while the core is in reset, before edge R0 + 2
   BENCH FAIL at core cycle 510: AXI4-Lite ready, valid or irq high while the control domain is in reset,
       before edge Q0 + 4: awready, wready, arready, bvalid, rvalid and irq 000111
   BENCH FAIL at core cycle 69401: ELIM_CYCLES reads 461 while the candidate with a repeated support element
       runs, expected 0 until its phase ends and 43512 from then on
   BENCH FAIL at core cycle 181999: ELIM_CYCLES reads 461 while the candidate with a distant row runs,
       expected 43512 until its phase ends and 67340 from then on
   BENCH FAIL at core cycle 1158367: m_axis_tvalid high while the core is in reset, before edge R0 + 2
   BENCH FAIL at core cycle 1286727: ELIM_CYCLES reads 2457 during the candidate after a key, expected 795648
   BENCH FAIL at core cycle 2083003: PRODUCT_CYCLES reads 2854 during the candidate after a key,
       expected 349984

The ECO bench fails on the same lines at its own cycles, its backpressure run also on
``m_axis_tvalid`` in its 10,000-cycle reset, and its zeroize runs on ``s_axis_tready``. The power-up run on the ECO RTL of 12f56d7 gives, for each of the 18 matrix SRAMs:

.. code-block:: text

   power-up state: zeroizer in SWEEP on word 11 with word_done 0, 2000 support writes owed
   BENCH FAIL at core cycle 2068: 256 words of the matrix SRAM 0 not written with zeros by edge 2068,
       2047 cycles after the release of both resets on edge 21
   BENCH FAIL: 10 errors in test powerup

The bench stops at ten errors, before the first ZEROIZED read. To see the rest, we ran the same
simulation once by hand from a copy of the ECO bench whose error limit was raised. ZEROIZED was
still read first on edge 2069, as specified, with all 18 matrix SRAMs unwritten, and STATUS then
read 0x60 in the read-back and 0xE0 at its end (ZEROIZE_ERROR set by the random SRAM contents).
The same bench without the deposit passed on the old RTL, so the test rests on the deposited state.

On the mended RTL every run passes, and the power-up run prints ``every address written with zeros
from then to edge 2068``.

Time
----

The check times are the sign-off command's, with other jobs on the machine. Cycles are summed over
the runs.

===============================  ================  ================  ============  ============
Configuration                    bench check       runs in all       cycles        cycles
                                 before / after    before / after    before        after
===============================  ================  ================  ============  ============
frozen (10 runs)                 68 s / 76 s       24 s / 20 s       5,012,432     4,757,862
ECO (12 runs)                    142 s / 155 s     45 s / 43 s       7,817,250     7,819,146
===============================  ================  ================  ============  ============

The reads add few cycles. The frozen retry run is 248,000 cycles shorter because its product-phase
reset now comes at another random beat. The ECO resets runs are 3,000 to 6,700 cycles longer, for
the candidate that raises ``irq`` and its sweep. The ECO runs were already over 40 s together
before this change, and they still are.

Not checked
-----------

Coverage, mutants and the gate-level runs were not run. The netlists in the build folder are of the
RTL before the mends, and the new port checks must fail on them until the layouts are rebuilt. The
power-up test covers the one stopped-stream state that the defect names. It was run only in the
simulator with the deposit, since the sign-off bench may not reach inside the block.
