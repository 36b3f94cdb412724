name,figure,value
cvf,bench_cycles,53630
cvf,bench_entries_per_kcycle,3409.4
cvf,bench_result_first_ns,1320.7
cvf,bench_result_last_ns,43569.7
cvf,cell_area_um2,8496.01
cvf,core_area_um2,27885.1
cvf,die_area_um2,31371.5
cvf,excepted_endpoints,1120
cvf,exceptions,7
cvf,hold_slack_ns,0.00506
cvf,max_delays_ns,11.8417
cvf,period_ns,0.84175
cvf,power_mw,51.6199
cvf,setup_slack_ns,0.00289
cvf,synth_cells,48700
cvf,timed_endpoints,33990
cvf,wire_length_um,381327
cvf_split,bench_cycles,53630
cvf_split,bench_entries_per_kcycle,3409.4
cvf_split,bench_result_first_ns,1320.7
cvf_split,bench_result_last_ns,43569.7
cvf_split,cell_area_um2,8512.49
cvf_split,core_area_um2,22525.5
cvf_split,die_area_um2,24186.5
cvf_split,excepted_endpoints,1120
cvf_split,exceptions,7
cvf_split,hold_slack_ns,0.006543
cvf_split,max_delays_ns,11.8417
cvf_split,period_ns,0.84175
cvf_split,power_mw,56.3829
cvf_split,setup_slack_ns,0.015725
cvf_split,synth_cells,48566
cvf_split,timed_endpoints,34034
cvf_split,wire_length_um,362053
