name,figure,value
shaper,bench_backlogged_connections,1024
shaper,bench_cycles,76584
shaper,bench_decision_interval_cycles,16
shaper,bench_gcra_violations,0
shaper,bench_insert_interval_cycles,16
shaper,cell_area_um2,698359
shaper,core_area_um2,3.02301e+06
shaper,die_area_um2,3.11985e+06
shaper,excepted_endpoints,0
shaper,exceptions,4
shaper,hold_slack_ns,0.143613
shaper,period_ns,8.695
shaper,power_mw,10.794
shaper,setup_slack_ns,0.37096
shaper,synth_cells,25509
shaper,timed_endpoints,26158
shaper,wire_length_um,2.6918e+06
shaper-eco,bench_backlogged_connections,1024
shaper-eco,bench_cycles,76584
shaper-eco,bench_decision_interval_cycles,16
shaper-eco,bench_gcra_violations,0
shaper-eco,bench_insert_interval_cycles,16
shaper-eco,cell_area_um2,698693
shaper-eco,core_area_um2,3.02301e+06
shaper-eco,die_area_um2,3.11985e+06
shaper-eco,excepted_endpoints,0
shaper-eco,exceptions,4
shaper-eco,hold_slack_ns,0.123543
shaper-eco,period_ns,8.695
shaper-eco,power_mw,10.7955
shaper-eco,setup_slack_ns,0.372348
shaper-eco,synth_cells,25509
shaper-eco,timed_endpoints,26158
shaper-eco,wire_length_um,2.69036e+06
