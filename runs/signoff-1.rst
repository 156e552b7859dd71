Sign-off run signoff-1: the first whole run to its verdict
===========================================================

The layout was rebuilt with ``make all`` from commit 488f57d (the band-gap floorplan of commit
fc33829 and the frozen RTL of commit 9abbede), and ``signoff run signoff/kgen.toml -j 12`` judged
it in 55 minutes. The earlier whole run had been stopped during gate-level simulation at ``-j 3``.
Each gate-level run takes one core and about 20 MB, so 12 of them side by side fit easily, and the
80 runs took 30 minutes.

Result
------

Every check passed on the design. The verdict was FAIL only because seven checks found nothing
under the rows that ``signoff/pending`` still held for them (structure, crossings, rtl, gatesim,
clocks, ir, drc), and ``record`` was open because no run had written ``runs/signoff.csv``::

    SIGNOFF FAIL kgen (not signed off): 21 passed; failed: gatesim, rtl, structure, crossings, ir, drc, clocks; open: record
    fail pending/*: nothing fails under the pending row kgen:crossings: remove the row

=====================  =====================================================  =========================
Check                  Figure                                                 Before (earlier runs)
=====================  =====================================================  =========================
structure              36 unread control-port bits listed, 1 lockup latch     fail, 36 unlisted inputs
crossings              clocks declared related, reset synchronizers pass      fail, 172 unlisted
gatesim                80 of 80 runs pass (2 netlists, 10 runs, 4 starts)     stopped after 4 runs
rtl                    pass; 1 of 75,916 compare points on 20,000 random      no verdict
                       cycles rather than a proof
clocks                 slew 38.2 ps at TT, port skew 23.3 ps, skew 48.9 ps    no verdict on this layout
ir                     VDD 1.92%, VSS 2.19% (limit 3%)                        no verdict
drc                    0 violations in 279 of 1,394 windows                   no verdict
slack                  setup +131.4 ps (func, SS), hold +12.8 ps (FF)         +125.4 / +13.0 (flow)
routing, lvs           0 opens, shorts and violations; LVS 7 of 7             pass on run gaps
power                  202.1 mW at TT on the workload, 166.1 mW in SRAMs      not run
=====================  =====================================================  =========================

The rows are removed from ``signoff/pending``. No report line called for an RTL change, so the
RTL is frozen as it stood (specification, RTL freeze).

Notes from the report
---------------------

* rtl: the random-cycle comparison, not a proof, covers one compare point,
  ``u_evaluator.support_address[1]``.
* drc: the deck runs on a sample of windows (279 of 1,394); ``--seed`` draws others. The 182,509
  markers in the 14 rules that stock blocks also break are not judged.
* ir: the supplies are ideal at the 30 M9 pin shapes of each rail, and the SRAM currents are the
  specification's, so the drop is an estimate.
* mutants: 96.7% of all and 90% of the control mutants are killed; the three survivors are those of
  runs/mutants.rst.

The next run, signoff-2, rebuilt the same layout from a clean checkout and gave the same figures,
so the report excerpts are kept for that run only (``runs/signoff-2/``).
