run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,notes
syn-lanes3,20a06fa-dirty,synthesis,-85.2,-817.8,,,,120407,16444,"LANES=3 (RTL default); ideal clocks and fanout wires; layout estimate +7 ps; cell area without SRAMs"
syn-lanes6,20a06fa-dirty,synthesis,-139.8,-1402.6,,,,158571,20813,"LANES=6 in the synthesis call only; ideal clocks and fanout wires; layout estimate +8 ps; cell area without SRAMs"
