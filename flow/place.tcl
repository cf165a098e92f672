source flow/common.tcl

read_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

run_hook place

# first placement, then chains by location
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
global_connect

# placement with the chains
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# reports at the slow corner
estimate_parasitics -placement
report_stage place

# routing estimate
global_route -allow_congestion -verbose -congestion_report_file $results/congestion.rpt
report_design_area
puts "placed: worst setup slack [format %.1f [worst_slack -max]] ps"
puts "placed: total negative setup slack [format %.1f [total_negative_slack -max]] ps"

write_stage place
