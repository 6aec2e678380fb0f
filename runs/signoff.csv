name,figure,value
shaper,bench_backlogged_connections,1024
shaper,bench_cycles,76584
shaper,bench_decision_interval_cycles,16
shaper,bench_gcra_violations,0
shaper,bench_insert_interval_cycles,16
shaper,bench_mbist_cycles,14340
shaper,bench_mbist_end_ns,152323
shaper,bench_mbist_start_ns,27622.8
shaper,cell_area_um2,840869
shaper,core_area_um2,3.02301e+06
shaper,die_area_um2,3.11985e+06
shaper,excepted_endpoints,0
shaper,exceptions,6
shaper,hold_slack_ns,0.125355
shaper,period_ns,8.695
shaper,power_mw,12.3416
shaper,setup_slack_ns,0.994773
shaper,synth_cells,30990
shaper,timed_endpoints,47253
shaper,wire_length_um,3.38065e+06
shaper-125,bench_backlogged_connections,1024
shaper-125,bench_cycles,76584
shaper-125,bench_decision_interval_cycles,16
shaper-125,bench_gcra_violations,0
shaper-125,bench_insert_interval_cycles,16
shaper-125,bench_mbist_cycles,14340
shaper-125,bench_mbist_end_ns,140132
shaper-125,bench_mbist_start_ns,25412
shaper-125,cell_area_um2,840869
shaper-125,core_area_um2,3.02301e+06
shaper-125,die_area_um2,3.11985e+06
shaper-125,excepted_endpoints,0
shaper-125,exceptions,6
shaper-125,hold_slack_ns,0.125355
shaper-125,period_ns,8
shaper-125,power_mw,13.4142
shaper-125,setup_slack_ns,0.299774
shaper-125,synth_cells,30990
shaper-125,timed_endpoints,47253
shaper-125,wire_length_um,3.38065e+06
shaper-125-eco,bench_backlogged_connections,1024
shaper-125-eco,bench_cycles,76584
shaper-125-eco,bench_decision_interval_cycles,16
shaper-125-eco,bench_gcra_violations,0
shaper-125-eco,bench_insert_interval_cycles,16
shaper-125-eco,bench_mbist_cycles,14340
shaper-125-eco,bench_mbist_end_ns,140132
shaper-125-eco,bench_mbist_start_ns,25412
shaper-125-eco,cell_area_um2,841239
shaper-125-eco,core_area_um2,3.02301e+06
shaper-125-eco,die_area_um2,3.11985e+06
shaper-125-eco,excepted_endpoints,0
shaper-125-eco,exceptions,6
shaper-125-eco,hold_slack_ns,0.103794
shaper-125-eco,period_ns,8
shaper-125-eco,power_mw,13.4135
shaper-125-eco,setup_slack_ns,0.299349
shaper-125-eco,synth_cells,30990
shaper-125-eco,timed_endpoints,47253
shaper-125-eco,wire_length_um,3.38178e+06
shaper-eco,bench_backlogged_connections,1024
shaper-eco,bench_cycles,76584
shaper-eco,bench_decision_interval_cycles,16
shaper-eco,bench_gcra_violations,0
shaper-eco,bench_insert_interval_cycles,16
shaper-eco,bench_mbist_cycles,14340
shaper-eco,bench_mbist_end_ns,152323
shaper-eco,bench_mbist_start_ns,27622.8
shaper-eco,cell_area_um2,841239
shaper-eco,core_area_um2,3.02301e+06
shaper-eco,die_area_um2,3.11985e+06
shaper-eco,excepted_endpoints,0
shaper-eco,exceptions,6
shaper-eco,hold_slack_ns,0.103794
shaper-eco,period_ns,8.695
shaper-eco,power_mw,12.341
shaper-eco,setup_slack_ns,0.994349
shaper-eco,synth_cells,30990
shaper-eco,timed_endpoints,47253
shaper-eco,wire_length_um,3.38178e+06
shaper-fl5,bench_backlogged_connections,1024
shaper-fl5,bench_cycles,76584
shaper-fl5,bench_decision_interval_cycles,16
shaper-fl5,bench_gcra_violations,0
shaper-fl5,bench_insert_interval_cycles,16
shaper-fl5,bench_mbist_cycles,14340
shaper-fl5,bench_mbist_end_ns,152323
shaper-fl5,bench_mbist_start_ns,27622.8
shaper-fl5,cell_area_um2,777071
shaper-fl5,core_area_um2,3.02301e+06
shaper-fl5,die_area_um2,3.11985e+06
shaper-fl5,excepted_endpoints,0
shaper-fl5,exceptions,6
shaper-fl5,hold_slack_ns,0.146186
shaper-fl5,period_ns,8.695
shaper-fl5,power_mw,12.5523
shaper-fl5,setup_slack_ns,0.865904
shaper-fl5,synth_cells,30573
shaper-fl5,timed_endpoints,42720
shaper-fl5,wire_length_um,3.34541e+06
shaper-fl5-eco,bench_backlogged_connections,1024
shaper-fl5-eco,bench_cycles,76584
shaper-fl5-eco,bench_decision_interval_cycles,16
shaper-fl5-eco,bench_gcra_violations,0
shaper-fl5-eco,bench_insert_interval_cycles,16
shaper-fl5-eco,bench_mbist_cycles,14340
shaper-fl5-eco,bench_mbist_end_ns,152323
shaper-fl5-eco,bench_mbist_start_ns,27622.8
shaper-fl5-eco,cell_area_um2,777519
shaper-fl5-eco,core_area_um2,3.02301e+06
shaper-fl5-eco,die_area_um2,3.11985e+06
shaper-fl5-eco,excepted_endpoints,0
shaper-fl5-eco,exceptions,6
shaper-fl5-eco,hold_slack_ns,0.097527
shaper-fl5-eco,period_ns,8.695
shaper-fl5-eco,power_mw,12.5523
shaper-fl5-eco,setup_slack_ns,0.882532
shaper-fl5-eco,synth_cells,30573
shaper-fl5-eco,timed_endpoints,42720
shaper-fl5-eco,wire_length_um,3.34654e+06
