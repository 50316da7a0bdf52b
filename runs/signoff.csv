name,figure,value
gomera_lane,bench_aliased_loads_per_kcycle,997.8
gomera_lane,bench_cycles,29942
gomera_lane,bench_hit_loads_per_kcycle,997.8
gomera_lane,bench_workload_start_ns,0
gomera_lane,bench_workload_stop_ns,224569
gomera_lane,cell_area_um2,274718
gomera_lane,core_area_um2,380153
gomera_lane,die_area_um2,385495
gomera_lane,excepted_endpoints,0
gomera_lane,exceptions,2
gomera_lane,hold_slack_ns,0.033657
gomera_lane,period_ns,7.5
gomera_lane,power_mw,14.7479
gomera_lane,setup_slack_ns,-1.56935
gomera_lane,synth_cells,16473
gomera_lane,timed_endpoints,10798
gomera_lane,wire_length_um,1.25223e+06
