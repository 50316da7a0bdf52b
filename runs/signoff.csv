name,figure,value
gomera,bench_aliased_loads_per_kcycle,997.8
gomera,bench_cycles,29942
gomera,bench_hit_loads_per_kcycle,997.8
gomera,bench_workload_start_ns,0
gomera,bench_workload_stop_ns,224569
gomera,cell_area_um2,532949
gomera,core_area_um2,3.07624e+06
gomera,die_area_um2,6.33771e+06
gomera,excepted_endpoints,650
gomera,exceptions,17
gomera,hold_slack_ns,0.014402
gomera,max_delays_ns,22.5
gomera,multicycles,7
gomera,period_ns,7.5
gomera,power_mw,186.945
gomera,setup_slack_ns,0.002895
gomera,synth_cells,23937
gomera,timed_endpoints,36932
gomera,wire_length_um,2.95648e+06
gomera_lane,bench_aliased_loads_per_kcycle,997.8
gomera_lane,bench_cycles,29942
gomera_lane,bench_hit_loads_per_kcycle,997.8
gomera_lane,bench_workload_start_ns,0
gomera_lane,bench_workload_stop_ns,224569
gomera_lane,cell_area_um2,289589
gomera_lane,core_area_um2,380153
gomera_lane,die_area_um2,385495
gomera_lane,excepted_endpoints,0
gomera_lane,exceptions,2
gomera_lane,hold_slack_ns,0.049452
gomera_lane,period_ns,7.5
gomera_lane,power_mw,15.4244
gomera_lane,setup_slack_ns,0.046191
gomera_lane,synth_cells,16706
gomera_lane,timed_endpoints,10946
gomera_lane,wire_length_um,1.32371e+06
