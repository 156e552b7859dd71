Runs hold-1.2: hold repaired once on the routed database, and what it gave back
================================================================================

Release 1.2 changes the layout flow only: the RTL, the ECO patches, the bench, the floorplan and
every limit are release 1.1's. The frozen layout was rebuilt from the same placement (the stamps of
synthesis, floorplan, grid, scan and placement did not change) with hold repaired once, on the
routed database's extraction, only at the ends under the 12 ps margin (``runs/hold-cause.rst``,
design review J1); the ECO was then run on that routed database with the same ECO stage, whose
routed repair follows the same rule and also removes the frozen hold buffers that its change left
unneeded.

Building
--------

``make hold-buffers eco-hold-buffers`` (commit 9f8ddbb's files, four threads) rebuilt the frozen
layout from the clock-tree stage and the ECO on it. The frozen stages, on their own wires:

=====================  ======================================  ======================================
Stage                  Release 1.1 (run release-1.1)           Release 1.2 (run hold-1.2-trial)
=====================  ======================================  ======================================
clock tree             2,401 hold buffers for 1,407 ends       setup only (15 hold buffers from the
                       under 10 ps, 15 from setup repair       setup repair's own guard)
global route           3,296 hold buffers and 1,580 resized    setup only (21 from the setup repair's
                       cells for 613 ends, 41 from setup       guard); worst hold -57.6 ps on global
                       repair                                  routes before the routed stage
routed                 575 hold buffers for 1 end under 5 ps   2,202 hold buffers and 12 resized cells
                       (padding), setup +125.4, hold +12.9 ps  for 1,677 ends under 12 ps, 3,888 nets
                                                               rerouted, no router marker; setup
                                                               +125.3 ps, hold +11.9 ps
=====================  ======================================  ======================================

On the ECO, the global-route stage repaired setup only; its setup repair's own guard inserted 43 hold
buffers. The routed stage found 69 ends under 12 ps and inserted 79 buffers, then removed 166 frozen
hold buffers that the count found unneeded on its wires (none had to be put back), rerouted 302 nets
and left no router marker; hold +12.1 ps and setup +45.4 ps on the flow's extraction.

Both layouts pass the project's checks (``make verify``, ``fourstate-netlist`` with its bad case,
``flow-check-final`` 51 of 51 on each, ``clock-report``, ``eco-equiv``, ``eco-scan-shift`` with
chains of 1,484 to 1,485 flops, the four-state run on the ECO's routed netlist, ``abstract-check``
12 of 12), and the 1.2 ECO abstract against release 1.1's, built from commit 2b1b797 in a folder of
its own (``make abstract-check ABSTRACT_FROZEN=<that folder>/build/eco/backend
ABSTRACT_ECO=build/eco/backend``), passed 12 of 12: outline, the 272 pins (direction, use, layer,
shape and place), the keep-out, and master, place and orientation of all 21 SRAMs are release 1.1's.

The count
---------

=========================  =====================================  =====================================
Count at FF, 12 ps margin  Release 1.1                            Release 1.2
=========================  =====================================  =====================================
Frozen                     3,481 of 6,328 unneeded (55.0%)        60 of 2,238 (2.7%)
ECO                        3,575 of 6,366 (56.2%)                 3 of 2,194 (0.1%)
=========================  =====================================  =====================================

Both 1.2 counts passed the removal test in the first round (worst hold 11.9 ps before and after), and
both bad cases were rejected (``hold23820`` forced onto the list: ``lost:
u_product_slice_0.chain_out_data[10]$_DFF_P_/SI 12.8 ps before, -7.0 ps after`` on the ECO layout).
The target was at most 5% on each layout; it was met at the first attempt.

Where the 1.2 frozen buffers are (``make hold-cause`` after run record-1.2's sign-off extraction; each
cell all / unneeded at the 12 ps margin):

============  ========  ========  =======================  ==================  ==========
stage         inserted  unneeded  flop D (all / unneeded)  scan input (shift)  SRAM input
============  ========  ========  =======================  ==================  ==========
clock tree    15        0 (0%)    0 / 0                    15 / 0              0 / 0
global route  21        5 (24%)   9 / 4                    12 / 1              0 / 0
routed        2202      55 (2%)   297 / 52                 1883 / 2            21 / 0
============  ========  ========  =======================  ==================  ==========

And in the 1.2 ECO layout (``make eco-hold-cause`` after run eco-record-1.2's extraction), where the
ECO's routed stage had removed 166 hold buffers, among them 26 of the 43 that its global-route
stage's setup repair had inserted:

================  ========  ========  =======================  ==================  ==========
stage             inserted  unneeded  flop D (all / unneeded)  scan input (shift)  SRAM input
================  ========  ========  =======================  ==================  ==========
clock tree        15        0 (0%)    0 / 0                    15 / 0              0 / 0
global route      15        0 (0%)    4 / 0                    11 / 0              0 / 0
routed            2074      3 (0%)    239 / 3                  1815 / 0            20 / 0
ECO global route  17        0 (0%)    6 / 0                    10 / 0              1 / 0
ECO routed        73        0 (0%)    14 / 0                   59 / 0              0 / 0
================  ========  ========  =======================  ==================  ==========

The margin, measured again
--------------------------

At the 28,988 ends of the 1.2 frozen layout within 40 ps of hold at sign-off, the flow's extraction
reads hold -9.0 / -4.3 / 0.6 / 7.9 / 11.7 ps (min, p1, p50, p99, max) from sign-off's, and at the
28,596 of the 1.2 ECO layout -9.0 / -4.5 / 0.6 / 7.9 / 11.8 ps (``make eco-hold-cause``); on release
1.1's layouts the worst was 11.5 ps. The 12 ps margin covers it with 0.2 ps to spare, and sign-off
reads +1.8 ps (frozen) and +1.7 ps (ECO) of hold at FF where the flow read 11.9 and 12.1 ps. The
worst path, ``u_product_slice_0.chain_out_data[4]`` to ``u_product_slice_1.chain_out_data[4]``, is a
functional hop between two product slices whose gated clock trees sign-off reads 55.6 ps apart at
FF (launch 197.2 ps, capture 252.8 ps); the flow's extraction reads the capture 10 ps earlier.

The routed stages' floor, the least hold that the final extraction may read, was 11.5 ps in the flow
that made these layouts and is now 11.8 ps, the worst measured. Rebuilt with it from the clock-tree
stage (``make hold-buffers eco-hold-buffers``), both layouts' DEF and netlist are byte-identical to
those that runs record-1.2 and eco-record-1.2 judged (frozen 11.9 ps, ECO 12.1 ps on the final
extraction).

Release 1.1 and 1.2 side by side
--------------------------------

Sign-off figures of runs release-1.1 (commit 2b1b797) and record-1.2 and eco-record-1.2 (the 1.2
layouts of the flow of commit 9f8ddbb, SIGNOFF PASS for ``kgen`` with 28 checks and for ``kgen_eco``
with 29), with the hold buffers by the stage netlists, the count at 12 ps (for release 1.1, run
``HOLD_MARGIN=12`` on its folders), and the clock reports' core-clock skew, written by
``scripts/release_compare.py``. Power is the workload's at TT (the ECO's over the key alone), from
the same bench activity in both releases.

=============================  ================================================  ============================================
Figure                         Frozen 1.1 (release-1.1)                          Frozen 1.2 (record-1.2)                     
=============================  ================================================  ============================================
Hold buffers                   6,328                                             2,238                                       
by stage                       clock tree 2,416, global route 3,337, routed 575  clock tree 15, global route 21, routed 2,202
unneeded at FF                 3,481 (55.0%) at a 12 ps margin                   60 (2.7%) at a 12 ps margin                 
Placed cells                   111,971                                           107,880                                     
Cell area                      17,673 um2                                        17,326 um2                                  
Leakage power, TT              2.73 mW                                           2.73 mW                                     
Total power, TT                202.1 mW                                          202.0 mW                                    
Setup slack, SS                131.4 ps                                          131.1 ps                                    
Hold slack, FF / TT / SS       12.8 / 22.2 / 33.8 ps                             1.8 / 7.5 / 18.4 ps                         
Clock skew, core_clk, SS / FF  55.3 / 36.9 ps                                    55.1 / 38.6 ps                              
Static drop, worst rail        1.77 %                                            1.77 %                                      
Wire length                    1,561,678 um                                      1,558,273 um                                
=============================  ================================================  ============================================

=============================  =====================================================================  ================================================================================
Figure                         ECO 1.1 (release-1.1)                                                  ECO 1.2 (eco-record-1.2)                                                        
=============================  =====================================================================  ================================================================================
Hold buffers                   6,366                                                                  2,194                                                                           
by stage                       clock tree 2,415, global route 3,332, routed 575, ECO global route 44  clock tree 15, global route 15, routed 2,074, ECO global route 17, ECO routed 73
unneeded at FF                 3,575 (56.2%) at a 12 ps margin                                        3 (0.1%) at a 12 ps margin                                                      
Placed cells                   115,153                                                                110,962                                                                         
Cell area                      18,026 um2                                                             17,669 um2                                                                      
Leakage power, TT              2.73 mW                                                                2.73 mW                                                                         
Total power, TT                202.7 mW                                                               202.6 mW                                                                        
Setup slack, SS                97.2 ps                                                                73.2 ps                                                                         
Hold slack, FF / TT / SS       10.1 / 17.1 / 22.7 ps                                                  1.7 / 8.1 / 19.1 ps                                                             
Clock skew, core_clk, SS / FF  50.8 / 36.7 ps                                                         50.3 / 38.3 ps                                                                  
Static drop, worst rail        1.78 %                                                                 1.78 %                                                                          
Wire length                    1,660,600 um                                                           1,656,474 um                                                                    
=============================  =====================================================================  ================================================================================

The recovery is 4,090 hold buffers in the frozen layout and 4,172 in the ECO's, 3.6 to 3.7% of the placed
cells and 2.0% of the cell area in each. Power barely moves: 0.1 mW of 202 mW at TT, where the SRAMs take
166 mW and the buffers' leakage is under a microwatt in all. Hold at FF is now within 2 ps of zero
at sign-off in both layouts, the margin covering only the flow's measured disagreement with sign-off
(above); setup of the frozen layout is unchanged, and the ECO's is 24 ps lower, at the zeroizer's
support-interval decrement (its data path about 30 ps longer and its clock 42 ps against it between
two of the ECO's leaf buffers, on the flow's extraction), whose new cells the ECO placed again on the
1.2 frozen layout. Clock skew, drop and wire length are within 2 ps, 0.01 points and 0.3%.

