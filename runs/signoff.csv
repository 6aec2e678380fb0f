name,figure,value
shaper,bench_backlogged_connections,1024
shaper,bench_cycles,76584
shaper,bench_decision_interval_cycles,16
shaper,bench_gcra_violations,0
shaper,bench_insert_interval_cycles,16
shaper,bench_mbist_cycles,14340
shaper,bench_mbist_end_ns,152323
shaper,bench_mbist_start_ns,27622.8
shaper,cell_area_um2,832452
shaper,core_area_um2,3.02301e+06
shaper,die_area_um2,3.11985e+06
shaper,excepted_endpoints,0
shaper,exceptions,6
shaper,hold_slack_ns,0.129705
shaper,period_ns,8.695
shaper,power_mw,12.0961
shaper,setup_slack_ns,0.892791
shaper,synth_cells,30991
shaper,timed_endpoints,47223
shaper,wire_length_um,3.32343e+06
shaper-125,bench_backlogged_connections,1024
shaper-125,bench_cycles,76584
shaper-125,bench_decision_interval_cycles,16
shaper-125,bench_gcra_violations,0
shaper-125,bench_insert_interval_cycles,16
shaper-125,bench_mbist_cycles,14340
shaper-125,bench_mbist_end_ns,140132
shaper-125,bench_mbist_start_ns,25412
shaper-125,cell_area_um2,832452
shaper-125,core_area_um2,3.02301e+06
shaper-125,die_area_um2,3.11985e+06
shaper-125,excepted_endpoints,0
shaper-125,exceptions,6
shaper-125,hold_slack_ns,0.129705
shaper-125,period_ns,8
shaper-125,power_mw,13.1474
shaper-125,setup_slack_ns,0.197791
shaper-125,synth_cells,30991
shaper-125,timed_endpoints,47223
shaper-125,wire_length_um,3.32343e+06
shaper-125-eco,bench_backlogged_connections,1024
shaper-125-eco,bench_cycles,76584
shaper-125-eco,bench_decision_interval_cycles,16
shaper-125-eco,bench_gcra_violations,0
shaper-125-eco,bench_insert_interval_cycles,16
shaper-125-eco,bench_mbist_cycles,14340
shaper-125-eco,bench_mbist_end_ns,140132
shaper-125-eco,bench_mbist_start_ns,25412
shaper-125-eco,cell_area_um2,833419
shaper-125-eco,core_area_um2,3.02301e+06
shaper-125-eco,die_area_um2,3.11985e+06
shaper-125-eco,excepted_endpoints,0
shaper-125-eco,exceptions,6
shaper-125-eco,hold_slack_ns,0.078949
shaper-125-eco,period_ns,8
shaper-125-eco,power_mw,13.1437
shaper-125-eco,setup_slack_ns,0.268124
shaper-125-eco,synth_cells,30991
shaper-125-eco,timed_endpoints,47223
shaper-125-eco,wire_length_um,3.32601e+06
shaper-eco,bench_backlogged_connections,1024
shaper-eco,bench_cycles,76584
shaper-eco,bench_decision_interval_cycles,16
shaper-eco,bench_gcra_violations,0
shaper-eco,bench_insert_interval_cycles,16
shaper-eco,bench_mbist_cycles,14340
shaper-eco,bench_mbist_end_ns,152323
shaper-eco,bench_mbist_start_ns,27622.8
shaper-eco,cell_area_um2,833419
shaper-eco,core_area_um2,3.02301e+06
shaper-eco,die_area_um2,3.11985e+06
shaper-eco,excepted_endpoints,0
shaper-eco,exceptions,6
shaper-eco,hold_slack_ns,0.078949
shaper-eco,period_ns,8.695
shaper-eco,power_mw,12.0928
shaper-eco,setup_slack_ns,0.963124
shaper-eco,synth_cells,30991
shaper-eco,timed_endpoints,47223
shaper-eco,wire_length_um,3.32601e+06
shaper-fl5,bench_backlogged_connections,1024
shaper-fl5,bench_cycles,76584
shaper-fl5,bench_decision_interval_cycles,16
shaper-fl5,bench_gcra_violations,0
shaper-fl5,bench_insert_interval_cycles,16
shaper-fl5,bench_mbist_cycles,14340
shaper-fl5,bench_mbist_end_ns,152323
shaper-fl5,bench_mbist_start_ns,27622.8
shaper-fl5,cell_area_um2,777499
shaper-fl5,core_area_um2,3.02301e+06
shaper-fl5,die_area_um2,3.11985e+06
shaper-fl5,excepted_endpoints,0
shaper-fl5,exceptions,6
shaper-fl5,hold_slack_ns,0.142894
shaper-fl5,period_ns,8.695
shaper-fl5,power_mw,12.9261
shaper-fl5,setup_slack_ns,0.920624
shaper-fl5,synth_cells,30607
shaper-fl5,timed_endpoints,42720
shaper-fl5,wire_length_um,3.29733e+06
shaper-fl5-eco,bench_backlogged_connections,1024
shaper-fl5-eco,bench_cycles,76584
shaper-fl5-eco,bench_decision_interval_cycles,16
shaper-fl5-eco,bench_gcra_violations,0
shaper-fl5-eco,bench_insert_interval_cycles,16
shaper-fl5-eco,bench_mbist_cycles,14340
shaper-fl5-eco,bench_mbist_end_ns,152323
shaper-fl5-eco,bench_mbist_start_ns,27622.8
shaper-fl5-eco,cell_area_um2,778450
shaper-fl5-eco,core_area_um2,3.02301e+06
shaper-fl5-eco,die_area_um2,3.11985e+06
shaper-fl5-eco,excepted_endpoints,0
shaper-fl5-eco,exceptions,6
shaper-fl5-eco,hold_slack_ns,0.109232
shaper-fl5-eco,period_ns,8.695
shaper-fl5-eco,power_mw,12.9264
shaper-fl5-eco,setup_slack_ns,0.92319
shaper-fl5-eco,synth_cells,30607
shaper-fl5-eco,timed_endpoints,42720
shaper-fl5-eco,wire_length_um,3.29962e+06
