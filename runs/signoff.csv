name,figure,value
kgen,bench_batch_cycles,256
kgen,bench_cycles,1.21299e+06
kgen,bench_lanes,3
kgen,bench_pivot_pass_cycles,1036
kgen,cell_area_um2,17411.9
kgen,core_area_um2,130918
kgen,die_area_um2,134076
kgen,excepted_endpoints,8
kgen,exceptions,6
kgen,hold_slack_ns,0.003474
kgen,max_delays_ns,1.176
kgen,period_ns,1.176
kgen,pivot_pass_excess_cycles,0
kgen,power_mw,203.077
kgen,setup_slack_ns,0.133788
kgen,synth_cells,91939
kgen,timed_endpoints,104960
kgen,wire_length_um,1.563e+06
kgen_eco,bench_batch_cycles,256
kgen_eco,bench_cycles,1.21299e+06
kgen_eco,bench_key_end_ns,1.43134e+06
kgen_eco,bench_key_start_ns,4860
kgen_eco,bench_lanes,3
kgen_eco,bench_pivot_pass_cycles,1036
kgen_eco,bench_zeroize_cycles,2051
kgen_eco,cell_area_um2,17776.7
kgen_eco,core_area_um2,130918
kgen_eco,die_area_um2,134076
kgen_eco,excepted_endpoints,12
kgen_eco,exceptions,6
kgen_eco,hold_slack_ns,0.003195
kgen_eco,max_delays_ns,1.176
kgen_eco,period_ns,1.176
kgen_eco,pivot_pass_excess_cycles,0
kgen_eco,power_mw,203.774
kgen_eco,setup_slack_ns,0.076672
kgen_eco,synth_cells,94454
kgen_eco,timed_endpoints,105756
kgen_eco,wire_length_um,1.6694e+06
