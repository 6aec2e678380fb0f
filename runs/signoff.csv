name,figure,value
shaper,bench_backlogged_connections,1024
shaper,bench_cycles,76584
shaper,bench_decision_interval_cycles,16
shaper,bench_gcra_violations,0
shaper,bench_insert_interval_cycles,16
shaper,bench_mbist_cycles,14340
shaper,bench_mbist_end_ns,152323
shaper,bench_mbist_start_ns,27622.8
shaper,cell_area_um2,843408
shaper,core_area_um2,3.02301e+06
shaper,die_area_um2,3.11985e+06
shaper,excepted_endpoints,0
shaper,exceptions,6
shaper,hold_slack_ns,0.155571
shaper,period_ns,8.695
shaper,power_mw,11.7973
shaper,setup_slack_ns,0.250089
shaper,synth_cells,32300
shaper,timed_endpoints,46644
shaper,wire_length_um,3.39073e+06
shaper-eco,bench_backlogged_connections,1024
shaper-eco,bench_cycles,76584
shaper-eco,bench_decision_interval_cycles,16
shaper-eco,bench_gcra_violations,0
shaper-eco,bench_insert_interval_cycles,16
shaper-eco,bench_mbist_cycles,14340
shaper-eco,bench_mbist_end_ns,152323
shaper-eco,bench_mbist_start_ns,27622.8
shaper-eco,cell_area_um2,844072
shaper-eco,core_area_um2,3.02301e+06
shaper-eco,die_area_um2,3.11985e+06
shaper-eco,excepted_endpoints,0
shaper-eco,exceptions,6
shaper-eco,hold_slack_ns,0.124288
shaper-eco,period_ns,8.695
shaper-eco,power_mw,11.7973
shaper-eco,setup_slack_ns,0.25004
shaper-eco,synth_cells,32300
shaper-eco,timed_endpoints,46644
shaper-eco,wire_length_um,3.3918e+06
