name,figure,value
cvf,bench_cycles,52014
cvf,bench_entries_per_kcycle,3409.4
cvf,bench_result_first_ns,1320.7
cvf,bench_result_last_ns,43569.7
cvf,cell_area_um2,8067.3
cvf,core_area_um2,27885.1
cvf,die_area_um2,31371.5
cvf,excepted_endpoints,896
cvf,exceptions,7
cvf,hold_slack_ns,0.007985
cvf,max_delays_ns,11.8417
cvf,period_ns,0.84175
cvf,power_mw,61.5002
cvf,setup_slack_ns,0.006721
cvf,synth_cells,44997
cvf,timed_endpoints,32270
cvf,wire_length_um,373542
