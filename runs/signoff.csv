name,figure,value
ibc_engine,bench_candidate_cycles,16
ibc_engine,bench_lcu_cycles,34866
ibc_engine,bench_lcu_evaluations,8704
ibc_engine,cell_area_um2,4920.46
ibc_engine,core_area_um2,94314.2
ibc_engine,die_area_um2,94314.2
ibc_engine,excepted_endpoints,64
ibc_engine,exceptions,14
ibc_engine,hold_slack_ns,0.013081
ibc_engine,lane_busy_cycles,139264
ibc_engine,max_delays_ns,0.909
ibc_engine,period_ns,0.909
ibc_engine,power_mw,276.595
ibc_engine,setup_slack_ns,0.048803
ibc_engine,synth_cells,16981
ibc_engine,timed_endpoints,27912
ibc_engine,wire_length_um,441072
ibc_lane,bench_row_latency_cycles,6
ibc_lane,cell_area_um2,3383.67
ibc_lane,core_area_um2,16225.1
ibc_lane,die_area_um2,16225.1
ibc_lane,excepted_endpoints,8
ibc_lane,exceptions,6
ibc_lane,hold_slack_ns,0.011818
ibc_lane,period_ns,0.909
ibc_lane,power_mw,56.9253
ibc_lane,setup_slack_ns,0.0264
ibc_lane,synth_cells,14941
ibc_lane,timed_endpoints,21943
ibc_lane,wire_length_um,170810
