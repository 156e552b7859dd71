ECO testbench on the patched sources (run eco-bench)
===================================================

``signoff run signoff/kgen_eco.toml --only lock,design,bench,coverage,mutants -j 4`` ran on the
sources that ``make eco-source`` builds from the frozen ones with ``eco/rtl.patch`` and
``eco/bench.patch``. It took 19 minutes. A last edit of the bench patch renamed a package field and
rewrapped lines; the lock, design and bench checks ran again on the committed patches (commit
442f134) and passed, and coverage and mutants were not run again after that edit.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
bench                      12 of 12 runs pass, 33.5 s of simulation in all (limit 40 s)
bench_zeroize_cycles       2,052 (goal at most 2,100), the worst over every timed case
coverage                   100% of 848 lines and 100% of 383 branches
mutants                    29 of 30 caught (one set aside), 19 of 20 in control logic
=========================  ==========================================================

The workload run ends a key, a retry at pivot 0, a format error and two 16-cycle core resets (one
in the fill, one in mid-sweep), and times ZEROIZED from the event that the interface document
names for each: 2,050 cycles after a key's last beat, 2,048 after a retry's result bit, 2,051 to
2,052 after a format error's tlast beat, and 2,049 to 2,050 after a core reset's release. The bench
reads STATUS on control edges, so each figure is exact to the first control edge at or after the
rise. The SRAM models report every write to a package that the bench reads, so at the first STATUS
read that returns ZEROIZED every word of the 20 swept SRAMs is checked to hold zeros and to have
been written since the end.

The two surviving mutants are in the frozen RTL and also survived the frozen sign-off: the reset
value of lane 1's ``store_eliminate`` (any reset of about five cycles flushes zeros into the tile
select, so it never writes) and an inverted ``power_accept`` in the evaluator (it costs one cycle in
DONE and nothing at the ports). Three deliberate RTL faults, tried in a scratch copy, each fail the
zeroize run: a missing last support write, a stuck lane error flag, and ZEROIZED set one edge late.

Not run here: the gate-level runs, which need the ECO's netlists and belong to its sign-off.
