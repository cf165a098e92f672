source flow/common.tcl

read_physical
read_libraries
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set unit [$db getDbuPerMicron]
set lane_master [$db findMaster ibc_lane]
set lane_width [expr {double([$lane_master getWidth]) / $unit}]
set lane_height [expr {double([$lane_master getHeight]) / $unit}]

# outline
# The lanes sit 2 x 2 east of the west band with channels of at most 12 um,
# on whole site and track pitches so that mirrored lanes stay on the tracks.
# The band is as wide as the top's own cells and memories need at the target
# utilization, once the channels are counted as the top's area too.
set channel_x [expr {floor($channel_limit / $width_pitch) * $width_pitch}]
set channel_y [expr {floor($channel_limit / $height_pitch) * $height_pitch}]
set height [expr {2 * $lane_height + $channel_y}]
set needed [expr {([cell_area_after_scan] + [macro_area $macro_masters]) / $target_utilization}]
set channels [expr {$channel_x * 2 * $lane_height + $channel_y * (2 * $lane_width + $channel_x)}]
set west_band [snap [expr {($needed - $channels) / $height}] $width_pitch]
set width [expr {$west_band + 2 * $lane_width + $channel_x}]
# The band grows by whole pitches until the last M5 strap pair stands at least
# 1 um inside the east edge. Its rail vias otherwise leave no room for the
# result pins on M4 there.
while {fmod($width - $strap_offset, $strap_pitch) < $strap_pair_width + 1.0} {
    set west_band [expr {$west_band + $width_pitch}]
    set width [expr {$west_band + 2 * $lane_width + $channel_x}]
}
puts [format "engine outline %.3f x %.3f um, west band %.3f um, channels %.3f and %.3f um" \
    $width $height $west_band $channel_x $channel_y]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# lanes
# place_macro snaps each lane so its pins sit on the M5 tracks. The M5 tracks
# are offset by a quarter pitch, so the mirrored lanes move 24 nm west.
set east [expr {$west_band + $lane_width + $channel_x}]
set north [expr {$lane_height + $channel_y}]
set places [list u_lane0 [list $west_band 0] u_lane1 [list $east 0] \
    u_lane2 [list $west_band $north] u_lane3 [list $east $north]]
foreach {name location} $places {
    place_macro -macro_name $name -location $location -orientation [dict get $lane_orientations $name]
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# keep-out over the lanes
# Over the lanes the top routes on M6 between their supply straps, and on M7.
# M1 to M5 stay closed to it, except for a strip along each pin edge.
set tech [[ord::get_db] getTech]
set pin_strip [expr {round(0.5 * $unit)}]
foreach {name location} $places {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$y0 == 0} {
        set y1 [expr {$y1 - $pin_strip}]
    } else {
        set y0 [expr {$y0 + $pin_strip}]
    }
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
}

# memories
# Three columns face west, each with a pin gap on that side for its registers:
# the two hash tables, then the stacked halves of the current-LCU buffer.
set x $west_gap
foreach master $macro_masters {
    set column {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend column $inst
        }
    }
    if {$master eq "fakeram7_2048x39"} {
        foreach inst $column {
            set box_height [expr {double([[$inst getMaster] getHeight]) / $unit}]
            set y [snap [expr {($height - $box_height) / 2}] $row_height]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
            $inst setPlacementStatus FIRM
            set x [expr {$x + double([[$inst getMaster] getWidth]) / $unit + $memory_gap}]
        }
    } else {
        # The halves stand one halo apart: abutted, the lowest pin of the upper
        # half left no legal wire beside the obstruction of the lower one.
        set stack_height [expr {[llength $column] * double([[[lindex $column 0] getMaster] getHeight]) / $unit \
            + ([llength $column] - 1) * $macro_halo}]
        set y [snap [expr {($height - $stack_height) / 2}] $row_height]
        foreach inst $column {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
            $inst setPlacementStatus FIRM
            set y [expr {$y + double([[$inst getMaster] getHeight]) / $unit + $macro_halo}]
        }
    }
}

# taps and keep-outs
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# clk enters on the south edge next to the southwest corner, where the chip's
# clock spine arrives. Results leave by the mouth of the east-west channel.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list 5.004 0] -force_to_die_boundary
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary $names
}
set_io_pin_constraint -pin_names [port_names {cur_* rec_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {res_*}] -region right:[expr {$lane_height + 0.5}]-[expr {$north - 0.5}]
set axi_pins [lsearch -all -inline -not -exact [port_names {axi_*}] axi_rst_n]
set_io_pin_constraint -pin_names $axi_pins -region top:1-[expr {$west_band - 1}]
set_io_pin_constraint -pin_names [port_names {clk_phase core_rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}] \
    -region bottom:10-[expr {$west_band - 1}]
foreach group {cur_data rec_data res_data axi_wdata axi_rdata scan_in scan_out} {
    set_io_pin_constraint -group -order -pin_names [port_names $group*]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 \
    -min_distance 2 -min_distance_in_tracks
foreach edge {top bottom} {
    pins_off_straps $edge $pin_layer_vertical clk $strap_offset $strap_pitch $strap_pair_width $strap_clearance 0.3
}

# scan flops
source flow/scan_swap.tcl

run_hook floorplan
report_design_area
write_stage floorplan
