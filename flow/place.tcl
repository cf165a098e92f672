source flow/common.tcl

read_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# clock root
# The divider and the clock mux are fixed on the rows beside the clk pin, so
# that the divided clock reaches the mux through no long wire.
set block [ord::get_db_block]
set unit [[ord::get_db] getDbuPerMicron]
set clock_box [[$block findBTerm clk] getBBox]
set row 2
foreach name $clock_root_cells {
    set inst [$block findInst $name]
    set x [expr {round(ceil(([$clock_box xMin] + $unit) / ($site_width * $unit)) * $site_width * $unit)}]
    set y [expr {round($row * $row_height * $unit)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr row
}

run_hook place

# first placement, then spares and chains by location
global_placement -timing_driven -density $place_density
source flow/spares.tcl
source flow/scan_stitch.tcl
global_connect

# placement with the chains
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# port buffers
# Case analysis would keep test_mode and scan_en unbuffered, so both are freed
# for this step. scan_en stays free, so that repair gives it a buffer tree.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports
set_case_analysis 0 [get_ports test_mode]

# The top's asynchronous reset inputs feed only their synchronizers, and
# later repair can fold their port buffers away, which leaves the port on a
# register pin. Their nets are kept as buffered here.
foreach port [get_ports -quiet {core_rst_n axi_rst_n}] {
    set_dont_touch [get_nets -of_objects $port]
}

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

set spare_check_stage chained
source scripts/check_spares.tcl
if {$spare_failures} {
    error "spares: $spare_failures checks failed after placement"
}

write_stage place
