name,figure,value
kgen,bench_batch_cycles,256
kgen,bench_cycles,1.21299e+06
kgen,bench_lanes,3
kgen,bench_pivot_pass_cycles,1036
kgen,cell_area_um2,17672.5
kgen,core_area_um2,130918
kgen,die_area_um2,134076
kgen,excepted_endpoints,8
kgen,exceptions,6
kgen,hold_slack_ns,0.012843
kgen,max_delays_ns,1.176
kgen,period_ns,1.176
kgen,pivot_pass_excess_cycles,0
kgen,power_mw,202.084
kgen,setup_slack_ns,0.131391
kgen,synth_cells,91550
kgen,timed_endpoints,104704
kgen,wire_length_um,1.56168e+06
