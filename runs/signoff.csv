name,figure,value
ibc_engine,bench_candidate_cycles,16
ibc_engine,bench_lcu_cycles,34866
ibc_engine,bench_lcu_evaluations,8704
ibc_engine,bench_nopred_copies_lcu_cycles_max,35065
ibc_engine,bench_nopred_screen_lcu_cycles_max,35072
ibc_engine,cell_area_um2,4995.15
ibc_engine,core_area_um2,94314.2
ibc_engine,die_area_um2,94314.2
ibc_engine,excepted_endpoints,64
ibc_engine,exceptions,14
ibc_engine,hold_slack_ns,0.012761
ibc_engine,lane_busy_cycles,139264
ibc_engine,max_delays_ns,0.909
ibc_engine,period_ns,0.909
ibc_engine,power_mw,278.206
ibc_engine,setup_slack_ns,0.084758
ibc_engine,synth_cells,16742
ibc_engine,timed_endpoints,27976
ibc_engine,wire_length_um,445535
ibc_engine-1200,bench_candidate_cycles,16
ibc_engine-1200,bench_lcu_cycles,34866
ibc_engine-1200,bench_lcu_evaluations,8704
ibc_engine-1200,bench_nopred_copies_lcu_cycles_max,35065
ibc_engine-1200,bench_nopred_screen_lcu_cycles_max,35072
ibc_engine-1200,cell_area_um2,4995.15
ibc_engine-1200,core_area_um2,94314.2
ibc_engine-1200,die_area_um2,94314.2
ibc_engine-1200,excepted_endpoints,64
ibc_engine-1200,exceptions,14
ibc_engine-1200,hold_slack_ns,0.012761
ibc_engine-1200,lane_busy_cycles,139264
ibc_engine-1200,max_delays_ns,0.833
ibc_engine-1200,period_ns,0.833
ibc_engine-1200,power_mw,303.012
ibc_engine-1200,setup_slack_ns,0.008758
ibc_engine-1200,synth_cells,16742
ibc_engine-1200,timed_endpoints,27976
ibc_engine-1200,wire_length_um,445535
ibc_engine-eco1,bench_candidate_cycles,16
ibc_engine-eco1,bench_lcu_cycles,34866
ibc_engine-eco1,bench_lcu_evaluations,8704
ibc_engine-eco1,cell_area_um2,4969.96
ibc_engine-eco1,core_area_um2,94314.2
ibc_engine-eco1,die_area_um2,94314.2
ibc_engine-eco1,excepted_endpoints,64
ibc_engine-eco1,exceptions,14
ibc_engine-eco1,hold_slack_ns,0.004326
ibc_engine-eco1,lane_busy_cycles,139264
ibc_engine-eco1,max_delays_ns,0.909
ibc_engine-eco1,period_ns,0.909
ibc_engine-eco1,power_mw,278.553
ibc_engine-eco1,setup_slack_ns,0.089974
ibc_engine-eco1,synth_cells,16843
ibc_engine-eco1,timed_endpoints,28082
ibc_engine-eco1,wire_length_um,453830
ibc_engine-eco1-1200,bench_candidate_cycles,16
ibc_engine-eco1-1200,bench_lcu_cycles,34866
ibc_engine-eco1-1200,bench_lcu_evaluations,8704
ibc_engine-eco1-1200,cell_area_um2,4969.96
ibc_engine-eco1-1200,core_area_um2,94314.2
ibc_engine-eco1-1200,die_area_um2,94314.2
ibc_engine-eco1-1200,excepted_endpoints,64
ibc_engine-eco1-1200,exceptions,14
ibc_engine-eco1-1200,hold_slack_ns,0.004326
ibc_engine-eco1-1200,lane_busy_cycles,139264
ibc_engine-eco1-1200,max_delays_ns,0.833
ibc_engine-eco1-1200,period_ns,0.833
ibc_engine-eco1-1200,power_mw,303.393
ibc_engine-eco1-1200,setup_slack_ns,0.013974
ibc_engine-eco1-1200,synth_cells,16843
ibc_engine-eco1-1200,timed_endpoints,28082
ibc_engine-eco1-1200,wire_length_um,453830
ibc_lane,bench_row_latency_cycles,6
ibc_lane,cell_area_um2,3426.61
ibc_lane,core_area_um2,16225.1
ibc_lane,die_area_um2,16225.1
ibc_lane,excepted_endpoints,8
ibc_lane,exceptions,6
ibc_lane,hold_slack_ns,0.011197
ibc_lane,period_ns,0.909
ibc_lane,power_mw,57.2198
ibc_lane,setup_slack_ns,0.112088
ibc_lane,synth_cells,15060
ibc_lane,timed_endpoints,22035
ibc_lane,wire_length_um,180178
ibc_lane-1200,bench_row_latency_cycles,6
ibc_lane-1200,cell_area_um2,3426.61
ibc_lane-1200,core_area_um2,16225.1
ibc_lane-1200,die_area_um2,16225.1
ibc_lane-1200,excepted_endpoints,8
ibc_lane-1200,exceptions,6
ibc_lane-1200,hold_slack_ns,0.011197
ibc_lane-1200,period_ns,0.833
ibc_lane-1200,power_mw,62.3111
ibc_lane-1200,setup_slack_ns,0.036088
ibc_lane-1200,synth_cells,15060
ibc_lane-1200,timed_endpoints,22035
ibc_lane-1200,wire_length_um,180178
