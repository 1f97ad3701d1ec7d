name,figure,value
bnd,bench_code_msps,230.02
bnd,bench_flag_latency_cycles,9
bnd,bench_rs_latency_cycles,10
bnd,cell_area_um2,1.57759e+06
bnd,core_area_um2,4.91039e+06
bnd,die_area_um2,5.01156e+06
bnd,excepted_endpoints,41115
bnd,exceptions,15
bnd,hold_slack_ns,0.058421
bnd,max_delays_ns,61.39
bnd,period_ns,8.695
bnd,power_mw,62.6814
bnd,setup_slack_ns,1.18024
bnd,synth_cells,51225
bnd,timed_endpoints,94559
bnd,wire_length_um,5.2156e+06
bnd133,bench_code_msps,266.67
bnd133,bench_flag_latency_cycles,9
bnd133,bench_rs_latency_cycles,10
bnd133,cell_area_um2,1.57095e+06
bnd133,core_area_um2,4.91039e+06
bnd133,die_area_um2,5.01156e+06
bnd133,excepted_endpoints,41113
bnd133,exceptions,15
bnd133,hold_slack_ns,0.091692
bnd133,max_delays_ns,59
bnd133,period_ns,7.5
bnd133,power_mw,71.6311
bnd133,setup_slack_ns,0.183485
bnd133,synth_cells,51010
bnd133,timed_endpoints,94558
bnd133,wire_length_um,5.07855e+06
bnd133_eco2,bench_code_msps,266.67
bnd133_eco2,bench_flag_latency_cycles,9
bnd133_eco2,bench_rs_latency_cycles,10
bnd133_eco2,cell_area_um2,1.56628e+06
bnd133_eco2,core_area_um2,4.91039e+06
bnd133_eco2,die_area_um2,5.01156e+06
bnd133_eco2,excepted_endpoints,41036
bnd133_eco2,exceptions,14
bnd133_eco2,hold_slack_ns,0.060591
bnd133_eco2,max_delays_ns,43.5
bnd133_eco2,period_ns,7.5
bnd133_eco2,power_mw,72.8102
bnd133_eco2,setup_slack_ns,0.314959
bnd133_eco2,synth_cells,50835
bnd133_eco2,timed_endpoints,94304
bnd133_eco2,wire_length_um,5.09879e+06
bnd_eco1,bench_code_msps,230.02
bnd_eco1,bench_flag_latency_cycles,9
bnd_eco1,bench_rs_latency_cycles,10
bnd_eco1,cell_area_um2,1.55049e+06
bnd_eco1,core_area_um2,4.91039e+06
bnd_eco1,die_area_um2,5.01156e+06
bnd_eco1,excepted_endpoints,40644
bnd_eco1,exceptions,14
bnd_eco1,hold_slack_ns,0.07717
bnd_eco1,max_delays_ns,44.695
bnd_eco1,period_ns,8.695
bnd_eco1,power_mw,74.2258
bnd_eco1,setup_slack_ns,0.837452
bnd_eco1,synth_cells,52937
bnd_eco1,timed_endpoints,93964
bnd_eco1,wire_length_um,5.056e+06
bnd_eco2,bench_code_msps,230.02
bnd_eco2,bench_flag_latency_cycles,9
bnd_eco2,bench_rs_latency_cycles,10
bnd_eco2,cell_area_um2,1.56839e+06
bnd_eco2,core_area_um2,4.91039e+06
bnd_eco2,die_area_um2,5.01156e+06
bnd_eco2,excepted_endpoints,41036
bnd_eco2,exceptions,14
bnd_eco2,hold_slack_ns,0.07639
bnd_eco2,max_delays_ns,44.695
bnd_eco2,period_ns,8.695
bnd_eco2,power_mw,62.9567
bnd_eco2,setup_slack_ns,1.41041
bnd_eco2,synth_cells,50826
bnd_eco2,timed_endpoints,94304
bnd_eco2,wire_length_um,5.1073e+06
