name,figure,value
bnd,bench_code_msps,230.02
bnd,bench_flag_latency_cycles,9
bnd,bench_rs_latency_cycles,10
bnd,cell_area_um2,1.54994e+06
bnd,core_area_um2,4.91039e+06
bnd,die_area_um2,5.01156e+06
bnd,excepted_endpoints,40644
bnd,exceptions,14
bnd,hold_slack_ns,0.077244
bnd,max_delays_ns,44.695
bnd,period_ns,8.695
bnd,power_mw,74.2195
bnd,setup_slack_ns,0.882287
bnd,synth_cells,52637
bnd,timed_endpoints,93964
bnd,wire_length_um,5.05281e+06
