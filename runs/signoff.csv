name,figure,value
gomera,bench_aliased_loads_per_kcycle,997.8
gomera,bench_cycles,29942
gomera,bench_hit_loads_per_kcycle,997.8
gomera,bench_workload_start_ns,0
gomera,bench_workload_stop_ns,224569
gomera,cell_area_um2,533606
gomera,core_area_um2,3.07624e+06
gomera,die_area_um2,6.33771e+06
gomera,excepted_endpoints,642
gomera,exceptions,17
gomera,hold_slack_ns,0.015322
gomera,max_delays_ns,22.5
gomera,multicycles,7
gomera,period_ns,7.5
gomera,power_mw,186.532
gomera,setup_slack_ns,0.127945
gomera,synth_cells,23500
gomera,timed_endpoints,36941
gomera,wire_length_um,3.06367e+06
gomera_lane,bench_aliased_loads_per_kcycle,997.8
gomera_lane,bench_cycles,29942
gomera_lane,bench_hit_loads_per_kcycle,997.8
gomera_lane,bench_workload_start_ns,0
gomera_lane,bench_workload_stop_ns,224569
gomera_lane,cell_area_um2,294706
gomera_lane,core_area_um2,380153
gomera_lane,die_area_um2,385495
gomera_lane,excepted_endpoints,0
gomera_lane,exceptions,2
gomera_lane,hold_slack_ns,0.042162
gomera_lane,period_ns,7.5
gomera_lane,power_mw,15.5589
gomera_lane,setup_slack_ns,0.069599
gomera_lane,synth_cells,16817
gomera_lane,timed_endpoints,11002
gomera_lane,wire_length_um,1.37849e+06
