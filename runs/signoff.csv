name,figure,value
shaper,bench_backlogged_connections,1024
shaper,bench_cycles,76584
shaper,bench_decision_interval_cycles,16
shaper,bench_gcra_violations,0
shaper,bench_insert_interval_cycles,16
shaper,cell_area_um2,736543
shaper,core_area_um2,3.02301e+06
shaper,die_area_um2,3.11985e+06
shaper,excepted_endpoints,0
shaper,exceptions,4
shaper,hold_slack_ns,0.169763
shaper,period_ns,8.695
shaper,power_mw,21.9425
shaper,setup_slack_ns,0.33234
shaper,synth_cells,33639
shaper,timed_endpoints,25836
shaper,wire_length_um,2.84906e+06
shaper-eco,bench_backlogged_connections,1024
shaper-eco,bench_cycles,76584
shaper-eco,bench_decision_interval_cycles,16
shaper-eco,bench_gcra_violations,0
shaper-eco,bench_insert_interval_cycles,16
shaper-eco,cell_area_um2,736704
shaper-eco,core_area_um2,3.02301e+06
shaper-eco,die_area_um2,3.11985e+06
shaper-eco,excepted_endpoints,0
shaper-eco,exceptions,4
shaper-eco,hold_slack_ns,0.139832
shaper-eco,period_ns,8.695
shaper-eco,power_mw,21.9422
shaper-eco,setup_slack_ns,0.332505
shaper-eco,synth_cells,33639
shaper-eco,timed_endpoints,25836
shaper-eco,wire_length_um,2.84923e+06
