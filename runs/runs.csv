run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,notes
syn-lanes3,20a06fa-dirty,synthesis,-85.2,-817.8,,,,120407,16444,LANES=3 (RTL default); ideal clocks and fanout wires; layout estimate +7 ps; cell area without SRAMs
syn-lanes6,20a06fa-dirty,synthesis,-139.8,-1402.6,,,,158571,20813,LANES=6 in the synthesis call only; ideal clocks and fanout wires; layout estimate +8 ps; cell area without SRAMs
syn2-lanes3,9abbede,synthesis,-250.0,-20072.7,,,,91571,14071,lane rework; ideal clocks and fanout wires; cell area without SRAMs
syn2-lanes6,9abbede,synthesis,-134.0,-11372.8,,,,120167,17676,LANES=6 in the synthesis call only; ideal clocks and fanout wires
place-draft,e5f171f-dirty,detail_place,-56.8,-162600,,,,153320,,"draft netlist (120,934 cells); scan_en timed at the core period decided every miss"
place-1,9abbede,detail_place,111.6,0,,0.0985,,117724,17326,"ideal clocks, placement wires; overflow is global placement density overflow; area is cells after repair"
cts-draft,e5f171f-dirty,cts,67.8,0,10.0,,,151925,20387,"draft netlist; SRAM clock pins 53-68 ps early by pin latency built as skew; setup repaired with scan_en held low; functional setup, placement wires"
groute-draft,e5f171f-dirty,global_route,115.5,0,10.9,0,,155243,20788,draft netlist; reserves 0.1 on M2 and M3 only (0.45..0.15 left 498 edges over)
droute-draft,e5f171f-dirty,detail_route,120.1,0,-0.9,0,111,155243,20788,draft netlist; extracted; all markers at the abutting SRAM tiles
cts-1,03ab318-dirty,cts,86.2,0,10.3,,,121304,17726,"netlist of 9abbede; 2,867 hold buffers; functional setup, placement wires"
groute-1,03ab318-dirty,global_route,103.8,0,10.1,0,,124413,18045,"netlist of 9abbede; 3,084 hold buffers"
droute-1,03ab318-dirty,detail_route,114.8,0,6.4,0,104,124413,18045,extracted; ctrl_clk 36 ps after core_clk at SS; markers at the abutting SRAM tiles
eco-1,03ab318-dirty,routed_eco,114.8,0,13.2,0,104,124664,18065,"extracted; one control delay buffer out, ctrl_clk within 9.6 ps (SS) and 0.8 ps (FF); 252 hold buffers"
eco-2,3470509,routed_eco,108.3,0,12.6,0,104,124410,18031,"sign-off slack (SS setup, FF hold, extracted); buffer at every port; sign-off routing fails on 16 of the 104 markers, all at the SRAM band joints (4 shorts); electrical, clocks, slack, placement pass"
place-fp,664e7fb-dirty,detail_place,100.3,0,,0.0982,,117098,17276,"netlist of 9abbede; matrix bands 0.48 um apart, back-to-back tiles 0.122 um apart; overflow is global placement density overflow; area is cells after repair"
droute-fp,664e7fb-dirty,detail_route,125.4,0,7.0,0,0,123521,17980,extracted; SRAM joint gaps; no marker left from the router's checker
eco-fp,664e7fb-dirty,routed_eco,125.4,0,13.0,0,0,124095,18026,"extracted; SRAM joint gaps; ctrl_clk 13.4 ps after core_clk (SS), 8.4 ps (FF); 575 hold buffers; sign-off routing 5 of 5 and LVS 7 of 7 passed"
signoff-1,488f57d,signoff,131.4,0,12.8,0,0,111971,17673,"whole sign-off run on the band-gap layout; every check passed, the verdict failed only on stale pending rows and the unwritten runs/signoff.csv; IR 2.19%, clock-pin slew 38.2 ps; cells and area without fill, taps and SRAMs"
signoff-2,e3467ee,signoff,131.4,0,12.8,0,0,111971,17673,"make signoff from a clean clone with --record: SIGNOFF PASS, 28 checks; layout identical to signoff-1"
pdn-narrow,4c644fa,detail_route,125.5,0,13.0,0,0,,,"trial build in its own folder: polynomial SRAM with its own M5 straps every 1.08 um; sign-off ir VDD 1.77% and VSS 1.71% (from 1.92% and 2.19%), routing passed; flow figures after extraction"
signoff-3,4c644fa,signoff,131.4,0,12.8,0,0,111971,17673,"make signoff from a clean clone with --record: SIGNOFF PASS, 28 checks; polynomial SRAM grid; IR VDD 1.77% and VSS 1.71%"
outline-frozen,1b7b2ed,finish,,,,,,111971,17673,floorplan with the frozen die as settings; final DEF and netlist byte-identical to signoff-3's
signoff-4,bae7cae,signoff,131.4,0,12.8,0,0,111971,17673,"make signoff from a clean clone with --record: SIGNOFF PASS, 28 checks, die_area_um2 134075.7 within the outline goal; layout byte-identical to signoff-3"
eco-bench,442f134,bench,,,,,,,,"ECO configuration: lock, design, bench (12 runs), coverage 100/100, mutants 96.7% and 95%; bench_zeroize_cycles 2052"
drc-draws,7c4230c,drc,,,,,0,,,"further drc draws on the frozen layout: seeds 1, 2, 3, 14, 15, 21, 22, 27, 4, 28, 5, 6, no marker; 754 of 1394 windows judged with the base draw (54.1%); 32% of the windows wholly over an SRAM judged, 65% of those without one"
eco-zeroize,f78f779,signoff,124.8,0,10.4,1,0,113757,17849,"zeroization ECO on the frozen routed layout: 2197 cells added, 411 removed, 120 resized, 7293 nets rerouted; overflow is one gcell edge over the reduced capacity with free tracks; every group passed in runs of its own (IR 1.77%, gate-level 96 of 96, DRC on the default draw of 279 windows) but goals, whose figures were measured apart"
eco-record,45a7083,signoff,124.8,0,10.4,,0,113757,17849,"signoff run signoff/kgen_eco.toml --record with lock, design, bench, size, placement, routing, power, timing and goals on the ECO layout: 16 checks passed, goals 4 of 4 (bench_zeroize_cycles 2052), power 202.46 mW over the key alone; 21 figures written to runs/signoff.csv"
release-1,7c4230c,signoff,131.4,0,12.8,0,0,111971,17673,"make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF PASS kgen (29 checks) and kgen_eco (30 checks, ECO 124.8/10.4 ps, 113757 cells, 17849 um2, zeroize 2052 cycles, power 202.5 mW over the key); record 20/20 and 23/23; both layouts byte-identical to signoff-4 and eco-zeroize; 2 h 52 min"
eco-bench-1.1,e101bcc,bench,,,,,,,,"ECO configuration on the release 1.1 patches: lock, design, bench (12 runs, 7.8 million cycles), coverage 100/99.0, mutants 29/30 and 20/20 (survivor: column interval size bit at a restart); bench_zeroize_cycles 2051, worst 2052"
eco-1.1,22e8510,eco,71.4,,10.7,1,0,,,"release 1.1 ECO on the frozen routed layout (flow figures): 2791 cells added (199 flops), 420 swept, 231 points rewired, 13 new leaf buffers, repair 1998 cells and 3423 nets, one gcell edge over the reduced capacity, no router marker; tries before: 875 and 139 edges with the zeroizer in the lane channels, 75 markers at 72% spread, clock-pin slew 137.7 ps on six frozen leaves"
eco-record-1.1,22e8510,signoff,97.2,0,10.1,1,0,115153,18026,"whole signoff run signoff/kgen_eco.toml --record on the release 1.1 ECO layout: SIGNOFF PASS, 29 checks, goals 5/5 (zeroization 2051, worst 2052); 3653 cells added, 471 removed, 205 resized, 92 moved, 8956 nets rerouted; clock-pin slew 38.5 ps, IR 1.78%, power 202.7 mW, gatesim 96 of 96, mutants 96.7/100, DRC 0 in 279 windows; 21 figures written to runs/signoff.csv"
drc-eco-draws,22e8510,drc,,,,,0,,,"drc draws on the release 1.1 ECO layout: sign-off draw of eco-record-1.1 and seeds 1 to 6, 14, 15, 21, 22, 27, 28, no marker; 820 of 1394 windows judged (58.8%); 39.9% of the windows wholly over an SRAM, 68.6% of those without one"
eco-bench-1.1-restart,d90b074,bench,,,,,,,,"ECO configuration with the bench case of a restart with two matrix columns pending and a second core reset at R + 5: lock, design, bench 12 of 12, coverage 100/99.0, mutants 30/30 and 20/20 (the column interval size bit caught by zeroize seed 2, and failed by hand in a copy of the RTL); bench_zeroize_cycles 2051, worst 2052"
release-1.1,2b1b797,signoff,97.2,0,10.1,1,0,115153,18026,"make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF PASS kgen (29 checks, 131.4/12.8 ps, as release-1) and kgen_eco (30 checks, 97.2/10.1 ps, 115153 cells, zeroize 2051 and worst 2052 cycles, power 202.7 mW over the key, mutants 30/30); record 20/20 and 23/23; frozen layout byte-identical to release-1, ECO DEF and netlist to eco-1.1; project checks pass on both layouts; 3 h 27 min"
hold-cause-1.1,2b1b797,analysis,,,,,,,,"release 1.1's hold buffers by stage, mode and endpoint class (runs/hold-cause.rst): frozen 6328 (clock tree 2416, global route 3337, routed 575), ECO 6366; new count unneeded at FF 3848/3935 at 10 ps and 3481/3575 at 12 ps, removal test passed, forced needed buffer rejected; stages left repaired ends at median 20 to 36 ps against 5 and 10 ps margins (padding, stacked); flow extraction reads hold up to 11.5 ps better than sign-off's at gated product-slice registers"
hold-1.2-trial,9f8ddbb,eco,125.3,0,11.9,0,0,,,"frozen layout with hold repaired once on the routed database (12 ps margin, no padding) from the same placement: 2238 hold buffers (6328 in 1.1), 2202 of them from the routed stage, 3888 nets rerouted, no router marker; count 60 unneeded (2.7%), bad case rejected; flow figures on its extraction; sign-off --only slack on this layout: setup +131.1 ps at SS, hold +1.8 ps at FF, all corners and modes met"
eco-1.2-trial,9f8ddbb,eco,45.4,,12.1,1,0,,,"ECO on the 1.2 frozen layout (flow figures): eco global-route stage setup only (43 hold buffers from setup repair's own guard), routed stage 79 hold buffers for 69 ends and 166 frozen hold buffers removed as unneeded, 302 nets rerouted, no router marker, one gcell edge over the reduced capacity as before; 2194 hold buffers, count 3 unneeded (0.1%); project checks pass on both layouts"
eco-slack-1.2,9f8ddbb,signoff,73.2,0,1.7,,,,,"signoff --only slack,clocks,electrical,parasitics,frozen on the 1.2 ECO layout: slack 36 of 36 (setup +73.2 ps at SS, 24 ps under 1.1's, at the zeroizer's support-interval decrement; hold +1.7 ps at FF, flow extraction 12.1 ps), electrical, parasitics, frozen pass; abstract check 12/12 against release 1.1's ECO abstract"
record-1.2,e293e02,signoff,131.1,0,1.8,0,0,107880,17326,"signoff run signoff/kgen.toml --record on the 1.2 frozen layout (flow of 9f8ddbb): SIGNOFF PASS, 28 checks; hold +1.8/7.5/18.4 ps at FF/TT/SS; 2238 hold buffers (6328 in 1.1), 60 unneeded at FF (2.7%); power 202.0 mW; DRC 0 in the 279 windows drawn; figures written to runs/signoff.csv"
eco-record-1.2,e293e02,signoff,73.2,0,1.7,1,0,110962,17669,"make eco-signoff ECO_SIGNOFF_FLAGS=--record on the 1.2 ECO layout: SIGNOFF PASS, 29 checks; hold +1.7/8.1/19.1 ps at FF/TT/SS; setup 24 ps under 1.1's at the zeroizer's support-interval decrement; 2194 hold buffers (6366 in 1.1), 3 unneeded (0.1%); frozen check 3667 added, 585 removed, 179 resized, 77 moved; power 202.6 mW over the key; zeroize 2051 and 2052; mutants 30/30 and 20/20; coverage 100/99.0; the ECO's project checks passed"
drc-eco-draws-1.2,776bbc2,drc,,,,,0,,,"drc draws on the 1.2 ECO layout: sign-off draw of eco-record-1.2 and seeds 1 to 6, 14, 15, 21, 22, 27, 28 (each --only drc --seed N, own folder), no marker; 818 of 1394 windows judged (58.7%); 40.2% of the windows wholly over an SRAM, 68.3% of those without one, 2 of the keep-out's 9"
release-1.2,776bbc2,signoff,73.2,0,1.7,,0,110962,17669,"ECO layout figures in the columns; make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=9 on a clean clone with an empty home, 2 h 59 min: SIGNOFF PASS kgen (29 checks) and kgen_eco (30 checks), record 20/20 and 23/23, lock compared; figures equal to record-1.2 and eco-record-1.2 (frozen setup +131.1 ps, hold +1.8 ps; ECO setup +73.2 ps, hold +1.7 ps); DEF and netlist of both layouts byte-identical to the record runs'; project checks passed on both layouts (hold buffers 60 of 2238 and 3 of 2194 unneeded, abstract 12/12, scan 1471-1472 and 1484-1485, layout targets 51/51); a first start without the locked copies beside the clone (lock n/a) was stopped by hand during the ECO sign-off"
bench-reset-counters,83ea092,bench,,,,,,,,"new bench checks for ports in the first cycle of a reset, counters held through the next phase and the ECO power-up from a stopped column stream (make eco-powerup): fail on the RTL of 12f56d7, pass on 45dd569; no run added"
layout-1.3,0529a10,eco,,,,0,0,,,"new frozen layout from the mended RTL (flow: routed-stage hold 12.0 ps, setup 121.4 ps, 2589 hold buffers, core_clk tree 1270 buffers in 13 levels) and the ECO on it after the chain walk fix; sign-off slack check on the ECO: hold -1.0 ps at FF (flow 12.1 ps, extraction disagreement up to 13.7 ps) and slew 475 ps at SS at a net whose only hold buffer the recovery removed"
eco-fix-1.3,a8bf31b,eco,76.7,0,3.2,0,0,,,"ECO routed stage repaired to 16 ps with a 14 ps floor (6724d30) and with slew and load rounds on extracted wires (a8bf31b, two rounds of one buffer); sign-off --only slack,clocks,electrical,frozen: all pass"
record-1.3,a7df8d9,signoff,133.8,0,3.5,0,0,108897,17412,"frozen part of make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS kgen, 28 checks; hold +3.5/17.7/22.6 ps at FF/TT/SS; 2622 hold buffers, 43 unneeded at 12 ps; power 203.1 mW; DRC 0 in 279 windows; project checks pass; the same make's ECO run was stopped by hand after its electrical check failed"
eco-record-1.3,a8bf31b,signoff,76.7,0,3.2,0,0,112335,17777,"make eco-signoff ECO_SIGNOFF_FLAGS=--record and the ECO steps of make signoff: SIGNOFF PASS kgen_eco, 29 checks; hold +3.2/20.9/28.4 ps; 3069 hold buffers, none unneeded at 16 ps; zeroize 2051, worst 2052; mutants 100%/95% (survivor: mutant 104 of runs/mutants.rst); power 203.8 mW over the key; DRC 0 in 279 windows; project checks pass"
drc-eco-draws-1.3,e110f72,drc,,,,,0,,,"drc draws on the 1.3 ECO layout: sign-off draw of eco-record-1.3 and seeds 1, 2, 3 (each --only drc --seed N, own folder, three jobs), no marker; 546 of 1394 windows judged (39.2%); 12.8% of the windows wholly over an SRAM, 54.1% of those without one"
