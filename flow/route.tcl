source flow/common.tcl

read_corner_libraries
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# shift paths are repaired along with the functional ones, as at the tree
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

run_hook global_route

# global route
global_route -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: worst setup slack [format %.1f [worst_slack -max]] ps,\
    worst hold slack [format %.1f [worst_slack -min]] ps"

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route

# antennas
if {[check_antennas]} {
    repair_antennas
    check_antennas
}

# fill
# Fill and decap cells go in ahead of detailed routing, so the router sees
# them. Every threshold is offered because a gap takes the implant of its
# neighbours.
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $results/route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1

run_hook route

write_stage route
