source flow/common.tcl

read_physical
read_libraries
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# outline
# The bank row fixes the width: four face-to-face pairs with a register gap
# between the faces. The height then gives the target utilization, counting
# the flops at the size of their scan twins.
set banks [macro_instances]
set unit [[ord::get_db] getDbuPerMicron]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $unit}]
set pairs [expr {[llength $banks] / 2}]
set row_width [expr {$pairs * (2 * $bank_width + $bank_gap) + ($pairs - 1) * $pair_spacing}]
set width [snap $row_width $width_pitch]
set needed [expr {([cell_area_after_scan] + [macro_area]) / $target_utilization}]
set height [snap [expr {$needed / $width}] $height_pitch]
puts "lane outline $width x $height um, bank row $row_width um"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# bank row
# Every fakeram pin is on its west edge, so each pair is mirrored MY then R0 to
# put both pin edges on the gap between them, where the bank registers sit.
set x [expr {($width - $row_width) / 2}]
set index 0
foreach bank $banks {
    if {$index % 2 == 0} {
        place_macro -macro_name [$bank getName] -location [list $x 0] -orientation MY
        set x [expr {$x + $bank_width + $bank_gap}]
    } else {
        place_macro -macro_name [$bank getName] -location [list $x 0] -orientation R0
        set x [expr {$x + $bank_width + $pair_spacing}]
    }
    $bank setPlacementStatus FIRM
    incr index
}

# taps and keep-outs
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Signal pins face the channel, and clk sits at the corner nearest the channel
# crossing where the four lane clock pins meet.
set clock_x [expr {[snap [expr {$width - 2.0}] 0.048] + 0.012}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x $height] -pin_size {0.024 0.3} \
    -force_to_die_boundary
set signal_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne "clk"} {
        lappend signal_pins $name
    }
}
set_io_pin_constraint -pin_names $signal_pins -region $channel_edge:*
foreach group {cur_data win_data res_data} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [lmap port [get_ports $group*] { get_full_name $port }]]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 \
    -min_distance 2 -min_distance_in_tracks

# Pins are 0.3 um deep, so that a via from the top lands inside them.
pins_off_straps $channel_edge $pin_layer_vertical clk $strap_offset $strap_pitch $strap_pair_width \
    $strap_clearance 0.3

# scan flops
source flow/scan_swap.tcl

run_hook floorplan
report_design_area
write_stage floorplan
