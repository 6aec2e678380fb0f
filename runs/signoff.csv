name,figure,value
shaper,bench_backlogged_connections,1024
shaper,bench_cycles,76576
shaper,bench_decision_interval_cycles,16
shaper,bench_gcra_violations,0
shaper,bench_insert_interval_cycles,16
shaper,cell_area_um2,659983
shaper,core_area_um2,2.94939e+06
shaper,die_area_um2,3.04511e+06
shaper,excepted_endpoints,12
shaper,exceptions,6
shaper,hold_slack_ns,0.012147
shaper,max_delays_ns,8.695
shaper,period_ns,8.695
shaper,power_mw,21.8095
shaper,setup_slack_ns,0.13446
shaper,synth_cells,29860
shaper,timed_endpoints,37554
shaper,wire_length_um,2.58032e+06
