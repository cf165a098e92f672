# Holds a placed DEF and the flow settings of its level to the floorplan and
# scan targets. Run from the project root with LEVEL and DEF set.

set level $::env(LEVEL)
set def_file $::env(DEF)
set ::env(RESULTS_DIR) [file dirname $def_file]
source flow/common.tcl

read_physical
read_def $def_file

set block [ord::get_db_block]
set unit [[ord::get_db] getDbuPerMicron]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::unit}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# targets of each level
proc check_macro_places {macros} {}
proc check_partition_chains {} {}
set partition_masters {}
switch $level {
    ibc_lane {
        set expected_top_layer M6
        set expected_grid_layer M6
        set pin_sides {* top}
        set clock_pin_window [list top $die_x1 $die_y1 3.0]
        set macro_orientations {}
        proc check_macro_places {macros} {
            set row [lsort -real -index 0 [lmap macro $macros { list [um [[$macro getBBox] xMin]] $macro }]]
            set wrong 0
            set gaps {}
            set index 0
            foreach entry $row {
                set macro [lindex $entry 1]
                set wanted [expr {$index % 2 ? "R0" : "MY"}]
                if {[$macro getOrient] ne $wanted} {
                    puts "  [$macro getName] is [$macro getOrient], wanted $wanted"
                    incr wrong
                }
                if {abs([um [[$macro getBBox] yMin]] - $::die_y0) > 1e-3} {
                    puts "  [$macro getName] is off the outer edge"
                    incr wrong
                }
                if {$index % 2} {
                    set previous [lindex $row [expr {$index - 1}] 1]
                    lappend gaps [format %.2f [expr {[um [[$macro getBBox] xMin]] - [um [[$previous getBBox] xMax]]}]]
                }
                incr index
            }
            verdict macros/row [expr {$wrong == 0}] "[llength $row] banks along the outer edge in MY, R0 pairs"
            set narrow 0
            foreach gap $gaps {
                if {$gap < $::bank_gap - 0.01} {
                    incr narrow
                }
            }
            verdict macros/pin_gaps [expr {$narrow == 0}] "gaps between facing pin edges $gaps um"
            set width [expr {$::die_x1 - $::die_x0}]
            set sites [expr {$width / 0.432}]
            verdict outline/pitch [expr {abs($sites - round($sites)) < 1e-6}] \
                [format "width %.3f um, %.2f times the 0.432 um common pitch of site and M5" $width $sites]
        }
    }
    ibc_engine {
        set expected_top_layer M7
        set expected_grid_layer M9
        set pin_sides {*rst_n bottom cur_* left rec_* left res_* right axi_* top clk bottom clk_phase bottom test_mode bottom scan_* bottom}
        set clock_pin_window [list bottom $die_x0 $die_y0 10.0]
        set macro_orientations {u_lane0* R0 u_lane1* MY u_lane2* MX u_lane3* R180 *fakeram* R0}
        set partition_masters {ibc_lane}
        proc check_macro_places {macros} {
            set lanes {}
            set band $::die_x1
            foreach macro $macros {
                lassign [box_um [$macro getBBox]] x0 y0 x1 y1
                if {[[$macro getMaster] getName] eq "ibc_lane"} {
                    dict set lanes [$macro getName] [list $x0 $y0 $x1 $y1]
                    set band [expr {min($band, $x0)}]
                }
            }
            set memories 0
            set outside 0
            foreach macro $macros {
                if {[[$macro getMaster] getName] eq "ibc_lane"} continue
                incr memories
                if {[lindex [box_um [$macro getBBox]] 2] > $band + 1e-3} {
                    incr outside
                }
            }
            verdict macros/west_band [expr {$outside == 0}] [format "%d memories, %d east of the %.2f um band" $memories $outside $band]
            set names [lsort [dict keys $lanes]]
            if {[llength $names] != 4} {
                verdict macros/lanes 0 "[llength $names] lanes placed"
                return
            }
            lassign [lmap name $names { dict get $lanes $name }] sw se nw ne
            set ok [expr {[lindex $sw 0] < [lindex $se 0] && [lindex $sw 1] < [lindex $nw 1] \
                && [lindex $nw 0] < [lindex $ne 0] && [lindex $se 1] < [lindex $ne 1]}]
            verdict macros/lanes $ok "u_lane0 southwest, u_lane1 southeast, u_lane2 northwest, u_lane3 northeast"
            set gaps [list \
                [expr {[lindex $se 0] - [lindex $sw 2]}] [expr {[lindex $ne 0] - [lindex $nw 2]}] \
                [expr {[lindex $nw 1] - [lindex $sw 3]}] [expr {[lindex $ne 1] - [lindex $se 3]}]]
            set wide 0
            foreach gap $gaps {
                if {$gap > 12.0 + 1e-3 || $gap < 0} {
                    incr wide
                }
            }
            verdict macros/channels [expr {$wide == 0}] "channels [lmap gap $gaps { format %.2f $gap }] um, at most 12"
            set off_track 0
            set pins 0
            foreach macro $macros {
                if {[[$macro getMaster] getName] ne "ibc_lane"} continue
                foreach iterm [$macro getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set box [$iterm getBBox]
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr pins
                    if {($centre - 12) % 48 != 0} {
                        incr off_track
                    }
                }
            }
            verdict macros/tracks [expr {$off_track == 0}] "$off_track of $pins lane pins off the top's M5 tracks"
        }
        proc check_partition_chains {} {
            set block [ord::get_db_block]
            set broken 0
            for {set lane 0} {$lane < 4} {incr lane} {
                set inst [$block findInst u_lane$lane]
                for {set chain 0} {$chain < 4} {incr chain} {
                    set port [expr {4 + 4 * $lane + $chain}]
                    set in_net [[$inst findITerm "scan_in\[$chain\]"] getNet]
                    set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
                    if {$in_net eq "NULL" || ![driven_by_port $in_net "scan_in\[$port\]"]
                        || $out_net eq "NULL" || [lindex [next_link $out_net "scan_out\[$port\]"] 0] ne "end"} {
                        puts "  scan port $port does not reach chain $chain of u_lane$lane"
                        incr broken
                    }
                }
            }
            verdict scan/partitions [expr {$broken == 0}] "$broken of 16 lane chains not on their ports"
        }
    }
    default {
        error "no floorplan targets for $level"
    }
}


# settings against the targets
verdict settings/utilization [expr {abs($target_utilization - 0.54) < 1e-6}] \
    "target utilization $target_utilization"
verdict settings/layers [expr {$top_routing_layer eq $expected_top_layer && [string match *-$expected_top_layer $signal_layers]}] \
    "signals $signal_layers, top routing layer $top_routing_layer"
verdict settings/grid [expr {$grid_top_layer eq $expected_grid_layer}] "grid ends on $grid_top_layer"

# utilization
# A partition is no part of its parent's own area, so its footprint leaves the core.
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $partition_masters} {
        set partition_area [expr {$partition_area + $area}]
        lappend macros $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE"} {
            lappend cells $inst
        }
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 50.0 && $utilization <= 62.0}] \
    [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), allowed 50 to 62%%" \
        $utilization $core_area $cell_area $macro_area]

# keep-outs
set bad 0
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
        if {[overlaps $box $halo]} {
            if {$bad < 5} {
                puts "  [$inst getName] lies in the keep-out of [$macro getName]"
            }
            incr bad
        }
    }
}
verdict keep-outs [expr {$bad == 0}] "$bad cells within $macro_halo um of a macro"

# pin sides
proc pin_side {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set gaps [list \
                left [expr {$x0 - $::die_x0}] right [expr {$::die_x1 - $x1}] \
                bottom [expr {$y0 - $::die_y0}] top [expr {$::die_y1 - $y1}]]
            set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            return [list $side $x $y $layer]
        }
    }
    return {none 0 0 none}
}

set misplaced 0
set unplaced 0
set high_pins 0
set top_level [[[ord::get_db] getTech] findLayer $top_routing_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_side $bterm] side x y layer
    if {$side eq "none"} {
        incr unplaced
        continue
    }
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        incr high_pins
    }
    foreach {pattern wanted} $pin_sides {
        if {[string match $pattern $name]} {
            if {$side ne $wanted} {
                if {$misplaced < 5} {
                    puts "  $name is on the $side edge, wanted $wanted"
                }
                incr misplaced
            }
            break
        }
    }
}
verdict pins/sides [expr {$misplaced == 0 && $unplaced == 0}] "$misplaced pins on a wrong edge, $unplaced unplaced"
verdict pins/layers [expr {$high_pins == 0}] "$high_pins pins above $top_routing_layer"

lassign [pin_side [$block findBTerm clk]] side x y layer
lassign $clock_pin_window wanted_side corner_x corner_y reach
set distance [expr {hypot($x - $corner_x, $y - $corner_y)}]
verdict pins/clock [expr {$side eq $wanted_side && $distance <= $reach}] \
    [format "clk on the %s edge at (%.2f, %.2f), %.1f um from its corner, allowed %.1f" $side $x $y $distance $reach]

# macro orientation
set wrong 0
foreach {pattern orient} $macro_orientations {
    foreach macro $macros {
        if {[string match $pattern [$macro getName]] && [$macro getOrient] ne $orient} {
            puts "  [$macro getName] is [$macro getOrient], wanted $orient"
            incr wrong
        }
    }
}
verdict macros/orientation [expr {$wrong == 0}] "$wrong macros turned wrongly"
check_macro_places $macros

# grid layers
set high_straps 0
set grid_level [[[[ord::get_db] getTech] findLayer $grid_top_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} continue
            if {[$layer getRoutingLevel] > $grid_level} {
                incr high_straps
            }
        }
    }
}
verdict grid/layers [expr {$high_straps == 0}] "$high_straps supply shapes above $grid_top_layer"

# scan chains
# Repair may have put buffers on the enable and between chain links, so both
# are traced through buffers and inverters.
proc repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driven_by_port {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

set flops {}
set loose 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    }
    if {[regexp {^(SDFH|ICG)} $master] && ![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
        incr loose
    }
}
verdict scan/enable [expr {$loose == 0}] "$loose scan flops or clock gates off scan_en"

# The next link behind a net: a scan port, or a scan input, searched through
# the buffer trees that repair may have hung on the net.
proc next_link {net end} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $end} {
                return [list end $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[repeater $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {none {}}
}

proc follow_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set end "scan_out\[$port\]"
    set length 0
    while 1 {
        lassign [next_link $net $end] kind object
        switch $kind {
            end {
                return $length
            }
            flop {
                if {[dict get $::flops [$object getName]]} {
                    return -1
                }
                dict set ::flops [$object getName] 1
                incr length
                set net [[$object findITerm QN] getNet]
            }
            default {
                return -1
            }
        }
    }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_chain_offset + $chain}]
    set length [follow_chain $port]
    verdict scan/chain$port [expr {$length > 0}] "scan_in\[$port\] to scan_out\[$port\] through $length flops"
    lappend lengths $length
}
set stray [llength [lsearch -all [dict values $flops] 0]]
verdict scan/coverage [expr {$stray == 0}] "[dict size $flops] scan flops, $stray in no chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan/balance [expr {$spread <= 1}] "chain lengths $lengths"
check_partition_chains

if {$failures} {
    puts "floorplan check of $level: $failures failed"
    exit 1
}
puts "floorplan check of $level: all passed"
exit 0
