source flow/common.tcl

read_corner_libraries
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.shift.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# routed parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef

run_hook eco

# input hold against the whole block's reference
# The SDC counts input delays from the mean clock arrival at the port
# registers. At a level whose partitions are abstracts, that mean covers the
# level's own registers only; over the whole block, with the partitions' flops
# counted, it can lie earlier. Where the settings give eco_input_hold_offset,
# the repair lets inputs change that long before the SDC's reference. It is a
# repair target only: sign-off reads the SDC unchanged.
if {[info exists eco_input_hold_offset]} {
    set_input_delay {*}$::outside -min [expr {-$eco_input_hold_offset}] $::data_inputs
    puts "eco: inputs may change [format %.1f $eco_input_hold_offset] ps before the SDC's reference"
}

# hold in shift
# The earlier stages repair with the functional clocks. In shift the divided
# domain takes clk through the mux instead of the divider, so its registers
# are clocked at another insertion delay and the chain links between the two
# domains need their own hold repair.
set before [worst_slack -min]
puts "eco: shift mode, worst hold slack [format %.1f $before] ps"
if {$before < $eco_hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/eco.spef
    read_spef $results/eco.spef
    puts "eco: shift mode, worst hold slack [format %.1f [worst_slack -min]] ps after repair"
}

write_stage eco
