name,figure,value
cvf,cell_area_um2,6934.69
cvf,core_area_um2,27885.1
cvf,die_area_um2,31371.5
cvf,excepted_endpoints,896
cvf,exceptions,7
cvf,hold_slack_ns,0.006952
cvf,max_delays_ns,11.8417
cvf,period_ns,0.84175
cvf,power_mw,55.8545
cvf,setup_slack_ns,0.003209
cvf,synth_cells,37671
cvf,timed_endpoints,29924
cvf,wire_length_um,349106
