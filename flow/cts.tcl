source flow/common.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_latency {clock {skip {}}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $skip} continue
        if {$clock ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

read_corner_libraries
read_db $results/place.odb
set block [ord::get_db_block]
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform prices clock wire at 51 ohm/um. The trunks run on M5, which has
# 19 ohm/um.
set_wire_rc -clock -layer M5

run_hook cts

# The banks stay on the clock net as sinks of the tree, which clocks them
# within its own skew of the registers beside them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
# Repair sees shift paths too: with scan_en free the scan inputs of the
# flops are timed, and their hold is mended along with the functional paths.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# divider clock
# The tree builder clocks the divider as one more register, at the full
# insertion delay, and the divided tree then adds its own on top. The divider
# moves up to the tree net whose arrival puts the divided registers level with
# the rest of the block.
foreach name $clock_divider_cells {
    set divider [$block findInst $name]
    set clock_pin [$divider findITerm $clock_divider_pin]
    set arrival [get_property [get_pins $name/$clock_divider_pin] arrival_max_rise]
    lassign $clock_divider_clocks source_clock divided_clock
    set source [mean_latency $source_clock $clock_divider_cells]
    set divided [mean_latency $divided_clock]
    set target [expr {$arrival - ($divided - $source)}]
    lassign [centre $divider] x y
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq [$clock_pin getNet]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [centre [$iterm getInst]] dx dy
            if {abs($dx - $x) + abs($dy - $y) > 50 * [[ord::get_db] getDbuPerMicron]} continue
            set driver_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$driver_arrival eq "" || $driver_arrival > $target} continue
            if {$best eq "" || $driver_arrival > $best_arrival} {
                set best $net
                set best_arrival $driver_arrival
            }
        }
    }
    if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect $best
        puts [format "cts: %s moved from %.1f to %s at %.1f ps, aiming at %.1f" $name $arrival [$best getName] \
            $best_arrival $target]
    }
}
estimate_parasitics -placement

report_clock_skew
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew >> $results/cts.rpt
report_clock_latency >> $results/cts.rpt
foreach corner {slow fast} {
    puts "cts: $corner corner, worst setup slack [format %.1f [worst_slack -corner $corner -max]] ps,\
        worst hold slack [format %.1f [worst_slack -corner $corner -min]] ps"
}

write_stage cts
