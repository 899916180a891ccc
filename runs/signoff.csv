name,figure,value
cdfe,bench_coef_power_from_ns,820587
cdfe,bench_coef_power_to_ns,1.3524e+06
cdfe,bench_latency_cycles,20
cdfe,bench_power_from_ns,1178
cdfe,bench_power_to_ns,193934
cdfe,bench_row_cycles,264
cdfe,cell_area_um2,1.01264e+06
cdfe,core_area_um2,2.95736e+06
cdfe,die_area_um2,3.03171e+06
cdfe,excepted_endpoints,2458
cdfe,exceptions,10
cdfe,hold_slack_ns,0.065691
cdfe,latency_spread_cycles,0
cdfe,max_delays_ns,47.142
cdfe,period_ns,7.142
cdfe,power_mw,104.98
cdfe,setup_slack_ns,0.553645
cdfe,synth_cells,50650
cdfe,timed_endpoints,29181
cdfe,wire_length_um,3.08359e+06
cdfe_a1,bench_coef_power_from_ns,820587
cdfe_a1,bench_coef_power_to_ns,1.3524e+06
cdfe_a1,bench_latency_cycles,20
cdfe_a1,bench_power_from_ns,1178
cdfe_a1,bench_power_to_ns,193934
cdfe_a1,bench_row_cycles,264
cdfe_a1,cell_area_um2,1.01264e+06
cdfe_a1,core_area_um2,2.95736e+06
cdfe_a1,die_area_um2,3.03171e+06
cdfe_a1,excepted_endpoints,2460
cdfe_a1,exceptions,10
cdfe_a1,hold_slack_ns,0.067197
cdfe_a1,latency_spread_cycles,0
cdfe_a1,max_delays_ns,47.142
cdfe_a1,period_ns,7.142
cdfe_a1,power_mw,104.988
cdfe_a1,setup_slack_ns,0.546942
cdfe_a1,synth_cells,50572
cdfe_a1,timed_endpoints,29187
cdfe_a1,wire_length_um,3.08829e+06
cdfe_b0,bench_coef_power_from_ns,820587
cdfe_b0,bench_coef_power_to_ns,1.3524e+06
cdfe_b0,bench_latency_cycles,20
cdfe_b0,bench_power_from_ns,1178
cdfe_b0,bench_power_to_ns,193934
cdfe_b0,bench_row_cycles,264
cdfe_b0,cell_area_um2,947315
cdfe_b0,core_area_um2,2.95736e+06
cdfe_b0,die_area_um2,3.03171e+06
cdfe_b0,excepted_endpoints,2460
cdfe_b0,exceptions,10
cdfe_b0,hold_slack_ns,0.049214
cdfe_b0,latency_spread_cycles,0
cdfe_b0,max_delays_ns,47.142
cdfe_b0,period_ns,7.142
cdfe_b0,power_mw,97.7999
cdfe_b0,setup_slack_ns,0.239808
cdfe_b0,synth_cells,50615
cdfe_b0,timed_endpoints,29180
cdfe_b0,wire_length_um,3.04467e+06
