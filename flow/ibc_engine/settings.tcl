set macro_masters {fakeram7_2048x39 fakeram7_256x256}
set extra_lefs [list $::env(RESULTS_DIR)/../ibc_lane/ibc_lane.lef]
set extra_libs [list $::env(RESULTS_DIR)/../ibc_lane/ibc_lane_SS.lib]

# floorplan
set target_utilization 0.54
# 0.432 um is the least common multiple of the 0.054 um site and the 0.048 um
# M5 pitch, and 2.16 um that of a row pair and the M4 pitch, so that mirrored
# lanes keep the rows and tracks of the top.
set width_pitch 0.432
set height_pitch 2.16
set channel_limit 12.0
set west_gap 12.96
set memory_gap 8.64
set macro_halo 1.08
set lane_orientations {u_lane0 R0 u_lane1 MY u_lane2 MX u_lane3 R180}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set top_routing_layer M7
set grid_top_layer M9

# taps
set tap_distance 25

# scan
set scan_chains 4
set scan_chain_offset 0
set scan_exclude {u_reset_root.u_*_synchronizer.* u_clock_root.*}
set scan_partitions {u_lane0 4 u_lane1 8 u_lane2 12 u_lane3 16}

# placement
set place_density 0.62
