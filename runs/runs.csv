run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,notes
syn-lanes3,20a06fa-dirty,synthesis,-85.2,-817.8,,,,120407,16444,"LANES=3 (RTL default); ideal clocks and fanout wires; layout estimate +7 ps; cell area without SRAMs"
syn-lanes6,20a06fa-dirty,synthesis,-139.8,-1402.6,,,,158571,20813,"LANES=6 in the synthesis call only; ideal clocks and fanout wires; layout estimate +8 ps; cell area without SRAMs"
syn2-lanes3,9abbede,synthesis,-250.0,-20072.7,,,,91571,14071,"lane rework; ideal clocks and fanout wires; cell area without SRAMs"
syn2-lanes6,9abbede,synthesis,-134.0,-11372.8,,,,120167,17676,"LANES=6 in the synthesis call only; ideal clocks and fanout wires"
place-draft,e5f171f-dirty,detail_place,-56.8,-162600,,,,153320,,"draft netlist (120,934 cells); scan_en timed at the core period decided every miss"
place-1,9abbede,detail_place,111.6,0,,0.0985,,117724,17326,"ideal clocks, placement wires; overflow is global placement density overflow; area is cells after repair"
