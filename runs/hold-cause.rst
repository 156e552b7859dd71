Run hold-cause-1.1: where release 1.1's hold buffers came from
==============================================================

Release 1.1's frozen layout carries 6,328 hold buffers and its ECO layout 6,366. This record finds,
from the layouts of run release-1.1 (commit 2b1b797) and their sign-off parasitics, which stage put
them in, at which endpoints, and what each stage's estimate of the wires read there against what
sign-off's extraction reads. It decided the hold flow of release 1.2 (design review J1 and J2).

What was run
------------

* ``flow/hold_endpoints.tcl`` times every endpoint at the fast corner, one corner a session, with the
  flow's constraints (``scan_en`` free, so shift and functional paths together), and writes each
  endpoint's worst hold path: slack, arrival, required time, the launching and capturing clock
  arrivals, the hold time and the hold buffers on the path. It ran on the final database of each
  layout with four sources of wires: sign-off's own extraction (``parasitics/FF.spef`` of run
  release-1.1), the clock-tree stage's estimate (placement; it prices clock wires by the layers
  they will take, not by the stage's clock wire setting), the global-route stage's estimate (from the global routes kept in the database) and the routed stage's
  extraction. It also ran on each stage's own database with that stage's wires: ``6_cts`` on
  placement estimates, ``6_cts`` routed globally as the next stage routes it (what the global-route
  stage saw before its repair), ``7_global_route`` on its global routes, and ``8_detail_route`` on
  extracted wires (what the routed stage saw before its repair).
* ``scripts/hold_stages.py`` joins these tables with the netlists that each stage wrote (a buffer
  belongs to the first stage whose netlist holds it) and with the count of ``make hold-buffers``.
  The tables below are its output, with the count taken at release 1.1's 10 ps margin
  (``HOLD_MARGIN=10``); ``make hold-cause`` and ``make eco-hold-cause`` rebuild them for the layouts
  in ``build/`` (``HOLD_CAUSE_COUNT`` and ``HOLD_CAUSE_MARGIN`` name another count and margin).
* The endpoint tables with sign-off's wires agree with sign-off's own hold reports at the worst end
  (12.83 and 10.16 ps against 12.843 and 10.148 ps, both modes). They differ in three ways that the
  readings below allow for: the flow's constraints leave ``scan_en`` free, so 77 flop and SRAM ends
  near hold read up to 9.7 ps worse than sign-off's functional mode, and 23,555 scan-enable ends are
  timed that sign-off does not time; and the output ports read a median 25 ps worse than sign-off.
* The count (design review J2) is the new one of ``flow/hold_buffers.tcl``: a buffer is unneeded only
  if the layout, with it and every other counted buffer removed, keeps the hold margin at every
  endpoint that had it. On these layouts the removal test passed in the first round at both
  margins. Forcing the most needed buffer onto the list (``HOLD_FORCE=auto``) was rejected, on the
  frozen layout with ``lost: u_product_slice_0.drain[7]$_DFF_P_/SI 33.2 ps before, -0.4 ps after``
  and on the ECO layout with 34.1 ps before and 0.5 ps after.

Before: the count on release 1.1
--------------------------------

======================  ==========================  ==========================
Layout (run release-1.1) Unneeded at FF, 10 ps margin Unneeded at FF, 12 ps margin
======================  ==========================  ==========================
Frozen                  3,848 of 6,328 (60.8%)      3,481 of 6,328 (55.0%)
ECO                     3,935 of 6,366 (61.8%)      3,575 of 6,366 (56.2%)
======================  ==========================  ==========================

10 ps was release 1.1's margin; 12 ps is release 1.2's (below). With every counted buffer removed the
worst hold slack fell from 13.0 to 10.9 ps (frozen, 10 ps margin) and stayed at 10.7 ps (ECO). The
count judges on the flow's extraction, which can read up to 11.5 ps better than sign-off's (below),
so a buffer counted at the 10 ps margin may leave sign-off's hold near -1.5 ps: the figures at 12 ps
are the ones that hold at sign-off. The old count, which credited every chain with its path's whole slack, had given 3,914 and
4,132 and left -3.4 and -3.9 ps once all were removed.

Buffers by stage, mode and endpoint class
-----------------------------------------

Frozen layout. Shift paths end at a scan input; functional ones at a flop's D or an SRAM input. Each
cell is all buffers / unneeded ones at the 10 ps margin, by the endpoint on whose worst path the
buffer lies (6,311 of the 6,328 lie on one).

============  ========  ==========  ==============  ===================  ==============
stage         inserted  unneeded    flop D          scan input (shift)   SRAM input
============  ========  ==========  ==============  ===================  ==============
clock tree    2,416     967 (40%)   297 / 150       2,061 / 790          55 / 26
global route  3,337     2,392 (72%) 790 / 613       2,434 / 1,709        100 / 64
routed        575       489 (85%)   112 / 102       438 / 365            24 / 22
============  ========  ==========  ==============  ===================  ==============

ECO layout (frozen stages first; 6,348 of 6,366 on a worst path):

================  ========  ==========  ==============  ===================  ==============
stage             inserted  unneeded    flop D          scan input (shift)   SRAM input
================  ========  ==========  ==============  ===================  ==============
clock tree        2,415     950 (39%)   300 / 129       2,061 / 795          50 / 24
global route      3,332     2,452 (74%) 776 / 627       2,454 / 1,763        92 / 56
routed            575       513 (89%)   124 / 112       438 / 389            9 / 9
ECO global route  44        20 (45%)    0 / 0           44 / 20              0 / 0
ECO routed        0         0           0 / 0           0 / 0                0 / 0
================  ========  ==========  ==============  ===================  ==============

Four in five buffers sit on shift paths (a flop's QN to the next flop's scan input). Of those 58%
are unneeded, against 72% at flops' D inputs and 63% at SRAM inputs. 4,290 of the 6,328 buffers lie
on shift hops between different product slices or between a slice and free registers, each behind
its own clock gate, so the scan order across clock-gate domains is what makes most shift paths need
hold buffers at all; it was left as it is (below). SRAM inputs hold 179, which says that the SRAM
clock lead (23.7 to 40.2 ps at FF in the routed stage's log) leaves little to repair there.

What each stage saw
-------------------

Frozen layout, endpoints behind each stage's buffers: the hold slack at the end of that stage on its
own wires, the slack at sign-off, and the stage's kind of wires priced on the final layout less
sign-off's (in ps):

============  =========  ======================  ======================  ==========  =======================
stage         endpoints  stage end p10/p50/p90   sign-off p10/p50/p90    wires       less sign-off p1/p50/p99
============  =========  ======================  ======================  ==========  =======================
clock tree    1,773      15.9 / 19.6 / 26.0      27.5 / 42.4 / 55.9      placement   -16.2 / -3.3 / 18.6
global route  2,155      26.5 / 36.0 / 46.4      25.8 / 42.6 / 55.7      global      -23.4 / -4.1 / 17.4
routed        500        25.7 / 30.9 / 39.3      23.6 / 30.0 / 40.5      extraction  -5.6 / 0.7 / 8.8
============  =========  ======================  ======================  ==========  =======================

Against a 10 ps margin (5 ps on the routed stage), each stage left the ends it repaired with a median
of 20 to 36 ps on its own wires. Of the 2,227 endpoints whose worst path on the global-route database
holds a buffer of that stage, 1,162 (52%) met the 10 ps margin on global routes before its repair
(median 10.8 ps; ``hold_stages.py --before``). That table routes the clock-tree database again
outside the stage, before the stage's setup repair, and reads -27.8 ps worst and 1,278 ends under
10 ps, where the stage itself logged -13.7 ps before its setup repair and 613 ends under the margin
after it; the two were not reconciled, so the 52% is an indication, not a measure. The routed stage found one endpoint under its margin and inserted 575
buffers, with 125 cells resized; before the global-route stage's own repair its setup repair had
sized 1,059 cells up and down on all paths. The repair tables are excerpted in
``tools/logs/hold_repair_release_1.1.txt``: 613 endpoints under the margin at the global-route
stage took 3,296 buffers and 1,580 resized cells, and one endpoint at the routed stage took 575
buffers. The clock-tree and global-route stages' setup repair also inserted 15 and 41 hold buffers
of its own, where its moves had broken hold.

The router's hold repair, by default, also pads ends that meet its margin narrowly; the ECO's stages
had already been given the option that turns this off, the frozen stages had not. Each stage's
padding then stacked on the last: a clock-tree buffer stays when the next stage adds its own.

The estimates themselves, at the 27,727 frozen endpoints within 40 ps of hold at sign-off (the ECO
layout's 27,328 give the same within 1.1 ps), priced on the final layout:

==========  ========================================  ========================================
wires       hold slack less sign-off's                clock skew less sign-off's
            (min / p1 / p50 / p99 / max)              (min / p1 / p50 / p99 / max)
==========  ========================================  ========================================
placement   -21.5 / -6.8 / 0.6 / 12.3 / 37.3          -20.2 / -10.2 / 1.8 / 9.5 / 28.4
global      -13.4 / -3.9 / 0.6 / 13.6 / 24.8          -18.8 / -9.9 / 3.3 / 8.3 / 35.8
extraction  -8.6 / -2.8 / 0.6 / 7.4 / 11.5            -22.0 / -6.4 / -0.1 / 3.2 / 8.7
==========  ========================================  ========================================

The ECO layout's 27,328 ends give p1 to p99 within 0.5 ps of these, and extremes within 10.8 ps.
The skew columns are the capture less the launch clock arrival, derated and without the common-path
credit. Over all ends near hold the estimates are unbiased at the median; their tails are 7 to 37 ps
wide either way, mostly in the clock. At the ends that a stage repaired, though, its estimate read a
median 3.3 ps (placement) and 4.1 ps (global routes) worse than sign-off: repairing on a noisy
estimate picks the ends that it reads too low. The routed stage's extraction is the one within a few
ps. Its optimistic tail (up to
11.5 ps, 11.4 ps on the ECO layout) is at registers behind the product slices' clock gates, whose
clock it reads 9 to 13 ps earlier than sign-off at the same wires, and reaches 9.3 to 9.6 ps at some
inputs of SRAM band 2 tile 4 and at ``pivot_central`` registers. Sign-off extracts with another
extractor than the flow's; giving the flow's extraction the platform's via resistances, as sign-off's
has, changed no endpoint's slack, so the cause lies in the extractors and was not found. For
example::

    u_product_slice_2.access_last$_DFF_P_/D   sign-off 18.6 ps, flow's extraction 30.1 ps;
                                              data -1.2 ps, capture clock -12.6 ps

Port paths: the constraints take each port budget from a reference register's clock arrival, chosen
when they are read. The flow read them before any wire was known, and so chose another register than
sign-off: at ``scan_in[7]`` the flow's reading on sign-off's own wires gave 1.3 ps of hold where
sign-off gives 15.3 ps. Read after the wires, the two agree (12.83 ps worst at the frozen layout, as
sign-off's 12.8 ps).

Three paths in full
-------------------

``u_product_slice_2.next_first[118]$_DFFE_PP_/SI``, a shift path from slice 1 (its own clock gate)
into slice 2. Before the global-route stage's repair, on its global routes: one BUFx2 (hold25011,
17.2 ps), slack 16.1 ps, over the 10 ps margin. After it: hold25011 resized to BUFx4 (22.4 ps) and
hold26946 (BUFx4, 16.6 ps) and hold29242 (BUFx2, 12.0 ps) added, slack 39.9 ps. At sign-off 45.3 ps,
with the capture clock at 251.5 ps and the launch at 212.6 ps. Two of the three buffers are counted
unneeded.

``u_loader.stream_data[15]$_DFF_P_/D``: three clock-tree buffers and one of the global-route stage
(BUFx4 chain hold24009 to hold24011 and hold29122), 17.4 ps at the end of the clock-tree stage,
39.6 ps at the end of the global-route stage, 48.8 ps at sign-off.

``u_band0_tile5.u_macro/addr_in[1]``, an SRAM input: one buffer from each stage, 26.0 ps at the end
of the clock-tree stage, 30.9 ps at the end of the next, 40.9 ps at sign-off.

Reading
-------

The unneeded buffers come mostly from the hold repair's padding of ends that already met its margin,
at every stage, and from three stages each repairing on top of the last. Estimates before routing
are unbiased over the design but 7 to 37 ps wide at the tails, and a repair on them selects the ends
that they read too low, so it over-repairs with any margin: the ECO's global-route repair, which ran
without padding, still left 20 of its 44 buffers unneeded, and buffers of a single stage are also
mostly unneeded where a path holds buffers of one stage alone (66% for the global-route stage, 78%
for the routed stage, which padded). Not
isolated here: the setup repair that resized 1,059 cells between the hold repairs (786 up, 264 to
another threshold voltage), and the scan order across clock-gate domains. The routed database's extraction agrees with sign-off's
within -2.8 to +7.4 ps at p1 and p99 and at worst reads 11.5 ps better, at the gated product-slice
registers.

Release 1.2 therefore repairs hold once, on the routed database's extraction, only at the ends that
miss the margin, with a 12 ps margin that covers the worst optimism measured here (11.5 ps, with
0.5 ps to spare, on one design's two layouts), and reads the constraints again after extraction so
that the input port budgets take sign-off's reference registers. The routed stage fails if its final
extraction reads less than 11.5 ps (raised to 11.8 ps once the 1.2 layouts were measured,
``runs/hold-recovery-1.2.rst``). The clock-tree and global-route stages repair setup only; so
does the ECO's global-route stage, and the ECO's routed stage repairs hold by the same rule. The
margin is re-measured on the 1.2 layouts (``make hold-cause``) and checked by sign-off at every corner
and in both modes; TT and SS are covered here only by what these layouts show (every endpoint's hold
at TT exceeds its FF hold by at least 3.3 ps, at SS by 7.1 ps). The setup repair's own hold
protection still inserts a few buffers before routing (15 and 41 in the 1.1 frozen stages).
