name,figure,value
ibc_engine,bench_candidate_cycles,16
ibc_engine,bench_lcu_cycles,34866
ibc_engine,bench_lcu_evaluations,8704
ibc_engine,cell_area_um2,4882.36
ibc_engine,core_area_um2,94314.2
ibc_engine,die_area_um2,94314.2
ibc_engine,excepted_endpoints,64
ibc_engine,exceptions,14
ibc_engine,hold_slack_ns,0.003071
ibc_engine,lane_busy_cycles,139264
ibc_engine,max_delays_ns,0.909
ibc_engine,period_ns,0.909
ibc_engine,power_mw,276.949
ibc_engine,setup_slack_ns,0.077252
ibc_engine,synth_cells,16797
ibc_engine,timed_endpoints,27912
ibc_engine,wire_length_um,435298
ibc_engine-1200,bench_candidate_cycles,16
ibc_engine-1200,bench_lcu_cycles,34866
ibc_engine-1200,bench_lcu_evaluations,8704
ibc_engine-1200,cell_area_um2,4882.36
ibc_engine-1200,core_area_um2,94314.2
ibc_engine-1200,die_area_um2,94314.2
ibc_engine-1200,excepted_endpoints,64
ibc_engine-1200,exceptions,14
ibc_engine-1200,hold_slack_ns,0.003071
ibc_engine-1200,lane_busy_cycles,139264
ibc_engine-1200,max_delays_ns,0.833
ibc_engine-1200,period_ns,0.833
ibc_engine-1200,power_mw,301.638
ibc_engine-1200,setup_slack_ns,0.001252
ibc_engine-1200,synth_cells,16797
ibc_engine-1200,timed_endpoints,27912
ibc_engine-1200,wire_length_um,435298
ibc_lane,bench_row_latency_cycles,6
ibc_lane,cell_area_um2,3427.89
ibc_lane,core_area_um2,16225.1
ibc_lane,die_area_um2,16225.1
ibc_lane,excepted_endpoints,8
ibc_lane,exceptions,6
ibc_lane,hold_slack_ns,0.01138
ibc_lane,period_ns,0.909
ibc_lane,power_mw,56.9757
ibc_lane,setup_slack_ns,0.113387
ibc_lane,synth_cells,15060
ibc_lane,timed_endpoints,21943
ibc_lane,wire_length_um,176663
ibc_lane-1200,bench_row_latency_cycles,6
ibc_lane-1200,cell_area_um2,3427.89
ibc_lane-1200,core_area_um2,16225.1
ibc_lane-1200,die_area_um2,16225.1
ibc_lane-1200,excepted_endpoints,8
ibc_lane-1200,exceptions,6
ibc_lane-1200,hold_slack_ns,0.01138
ibc_lane-1200,period_ns,0.833
ibc_lane-1200,power_mw,62.0441
ibc_lane-1200,setup_slack_ns,0.037387
ibc_lane-1200,synth_cells,15060
ibc_lane-1200,timed_endpoints,21943
ibc_lane-1200,wire_length_um,176663
