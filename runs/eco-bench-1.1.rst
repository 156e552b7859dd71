ECO testbench of release 1.1 (run eco-bench-1.1)
=================================================

The bench patch in ``eco/`` was rewritten for release 1.1 by an engineer who did not write the RTL,
from the amended specification (Zeroization) and interface document (Zeroization, Resets, Requests
that meet). ``signoff run signoff/kgen_eco.toml --only lock,design,bench`` runs its twelve runs on the
sources that ``make eco-source`` builds.

How the bench judges zeroization
--------------------------------

The SRAM models report every write to a package that the bench reads. At each abandonment edge of
the interface document (a key's or a retry's result bit, a bad beat, the first edge that samples
``core_rst_n`` low) the bench opens a window for that candidate, up to six at once, and on the
window's bound edge it checks that every word of the 18 matrix, the support and the polynomial
SRAMs has been written with zeros since, and that nothing nonzero was written after the window's
quiet edge. For a core reset that outlasts the bound the check falls while the reset is still held.
A reset in mid-sweep keeps the earlier window open, so that its own bound is checked too. The worst
distance from an abandonment edge to the edge on which its last pending word became zero is printed
as ``FIGURE zeroize_cycles``.

=========================================  ======================================================
Case                                       Runs
=========================================  ======================================================
core reset of 16, 100, 2,100, 10,000       zeroize 1 and 2 (mid-load and mid-sweep, every
cycles                                     length), resets 1 to 3 (mid-elimination with the
                                           matrix full, 16 to 2,100), zeroize 1 (mid-elimination,
                                           10,000), retry (mid-product, 16 to 2,100),
                                           backpressure (mid-product, 10,000)
released in mid-sweep, held past it        zeroize 1 and 2, with ZEROIZED, ZEROIZE_CHECKED and a
                                           held START probed on their exact edges
format error, polynomial part, 10,000-     retry: a START refused in the sweep and held in the
cycle stall after the bad beat             read-back and the drop, taken on edge T + 2; no SRAM
                                           write after the sweep; the next frame taken whole,
                                           which fails at pivot 41 as it should
format error, support part, 10,000-cycle   retry: a control reset during the drop, the next
stall                                      frame's first beat waiting with tready low, the frame
                                           then taken whole (it fails at pivot 64)
control reset during a sweep under a       zeroize 1 and 2: every address written once more after
held core reset                            the release, ZEROIZED on edge R + 2,051
both resets from a random start            zeroize 1 and 2, with the simulator's random start of
                                           the design's flops and SRAM models; a START in the
                                           first cycle after the release is refused
format timing from the bad beat            format 1 and 2
restart with two matrix columns pending    zeroize 1 and 2: a core reset from E + 100 with a
and a second core reset at R + 5           control reset inside it, released on E + 1,566, then
                                           a core reset of 16 cycles from R + 5; ZEROIZED on
                                           R + 2,051 and ZEROIZE_CHECKED on R + 4,101
=========================================  ======================================================

The sweep after a key also has its matrix schedule checked: its last matrix write falls on edge
E + 1,576 (specification, Matrix SRAMs through the fill path).

Results
-------

``signoff run signoff/kgen_eco.toml --only lock,design,bench,coverage,mutants`` on the final patches
(commit e101bcc) passed every check:

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
bench                      12 of 12 runs pass, 7.8 million cycles (5.4 million in
                           release 1.0), 51 to 79 s of simulation in all as the
                           machine's load varied
bench_zeroize_cycles       2,051 (workload run; goal at most 2,100)
bench_max_zeroize_cycles   2,052 (both resets overlapping; goal at most 2,100)
coverage                   100% of lines, 99.0% of branches
mutants                    29 of 30 caught, 20 of 20 in control logic
=========================  ==========================================================

Per end, the distance from the abandonment edge to the last word written with zeros is 2,048 for
a key or a retry, 2,051 for a bad beat and for a core reset, and 2,052 where a control reset
overlaps the core reset.

The four branch arms that no run reaches are in the restart's handling of a random power-up: the
interval that spans the whole circle, a column pointer outside the 1,536 columns (both clamps), and
a take with no write owed. The random-start runs give random pointers but did not draw these.

The first mutant run (commit e101bcc) left one survivor: ``circle_high[1]`` inverted in the compare
``last < first`` of the column interval's size at a restart. It changes the size only when the
restart after a core reset that met a control reset finds one or two matrix columns pending and the
higher one has bit 1 set, and only a take from the top right after a take from the bottom then
writes a column twice and never writes another in the restart's pass. A later test, written from
the documents by the same engineer as the bench, now ends a candidate with a bad frame on edge E,
resets the core from edge E + 100 to its release on R = E + 1,566 with a control reset inside, so
that columns 90 and 91 are left to the restart, and resets the core again for 16 cycles from R + 5,
while the restart's next column is taken. With the inversion made by hand in a copy of the RTL, both
zeroize runs fail on the windows' check::

    BENCH FAIL at core cycle 241461: 2 words of the matrix SRAM 0 not written with zeros by edge
    241461, 2047 cycles after the release of both resets on edge 239414

and the unchanged RTL passes. A start offset of 98 in place of 100 leaves columns 88 and 89, whose
bit 1 is clear, and the mutant passes there; offsets of 96, 99, 100 and 104 failed it. Run
eco-bench-1.1-restart, ``signoff run signoff/kgen_eco.toml --only lock,design,bench,coverage,mutants``
on the amended bench, passed with 12 of 12 runs, 30 of 30 mutants caught (20 of 20 in control
logic; the circle_high mutant by zeroize seed 2), 100% of lines and 99.0% of branches, and 56 s of
simulation in all. The new case adds 7,758 cycles to each zeroize run.

A limit of the bench's own schedule model, which no run reaches: a second core reset that starts
one to three edges after a restart's release ends the restart's window before it opens (it opens on
R + 4), and the bench then reports a core reset that meets a sweep no window times, on the correct
RTL. The new case uses a gap of five edges.

What the bench found
--------------------

Run against the RTL as it was written, the bench found three faults, each fixed in the RTL before
the layout was judged:

* After a power-up with random flops, the restart trusted a random interval size and left 647
  support words unwritten before ZEROIZED (zeroize run 2). The restart now takes the size from the
  pointers and clamps a column pointer outside the circle.
* The documents gave every core-reset edge one cycle early, because the zeroizer sees the reset
  through a register of its own; the documents were corrected (design review F9 and the
  specification's Schedule).
* A START held through a drop is taken on edge T + 2 after the frame's tlast, which the interface
  now states.

The new check of the matrix schedule found the last matrix write of a key's sweep on edge
E + 1,575, one cycle earlier than the specification said; the specification and the model now give
cycle 1,574. It was seen failing against E + 1,576, and each other new check was seen failing once on
a deliberately wrong expectation or a forced SRAM write in a scratch copy (bounds for each kind of
end, nonzero writes after the end edge, the 2,100 limit lowered to 2,000, a write during the sweep
and during the drop, STATUS during a reset, during the drop and after a control reset, START refused
after each reset, the format-case expectations and the next frame's first beat).

The four-state reset run on the ECO's synthesized netlist then found STATUS unknown in the first
cycle after the release and a second sweep's matrix writes unknown, from a random state decoded in
the restart's cycle and a random word number. Both were fixed in the RTL (commit e53527b), and the
run now passes on the RTL and on the synthesized and routed netlists.
