# Run from the project root with MODE (func or shift), CORNER (SS or FF),
# ENGINE_DIR, LANE_DIR and PLATFORM_DIR set. CORE_PERIOD gives the grade's core
# period in ps, and LANE_SPEF may name other lane parasitics.

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set engine_dir $::env(ENGINE_DIR)
set lane_dir $::env(LANE_DIR)
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "$lane_dir/final.spef"}]
# the grade's core period in ps, else the SDC's own
if {[info exists ::env(CORE_PERIOD)]} {
    set ::core_period $::env(CORE_PERIOD)
}

set insertion_limits {core_clk 595 axi_clk 714}
set skew_limit 100
set clock_generators {u_clock_root.u_divider.u_flop}

foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $lane_dir/final.v
read_verilog $engine_dir/final.v
link_design ibc_engine

set ::clock_tree_built 1
read_sdc constraints/ibc_engine.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $engine_dir/final.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $lane_spef
}

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# slack
set hold [worst_slack -min]
verdict hold/$mode/$corner [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
if {$corner eq "SS"} {
    set setup [worst_slack -max]
    verdict setup/$mode/$corner [expr {$setup >= 0}] [format "worst setup slack %.1f ps, total %.1f ps" \
        $setup [total_negative_slack -max]]
}

# worst slack of the paths that each clock captures
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [get_property $clock sources]] == 0} continue
    foreach {check min_max} {hold min setup max} {
        if {$check eq "setup" && $corner ne "SS"} continue
        set paths [find_timing_paths -path_group $name -path_delay $min_max -group_path_count 1]
        if {[llength $paths] == 0} continue
        set slack [get_property [lindex $paths 0] slack]
        verdict $check/$mode/$corner/$name [expr {$slack >= 0}] [format "worst %s slack %.1f ps, to %s" $check $slack \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
}

# insertion and skew at the slow corner
# Every register and macro clock pin of both levels counts, with the late
# arrival of its rising edge. The divider is left out, because its output is
# the divided clock and not data.
if {$mode eq "func" && $corner eq "SS"} {
    set latencies {}
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $clock_generators} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        foreach clock [get_property $pin clocks] {
            dict lappend latencies [get_name $clock] [list $arrival [get_full_name $pin]]
        }
    }
    dict for {clock pins} $latencies {
        set pins [lsort -real -index 0 $pins]
        lassign [lindex $pins 0] early early_pin
        lassign [lindex $pins end] late late_pin
        set limit [dict get $insertion_limits $clock]
        verdict insertion/$clock [expr {$late <= $limit}] [format "%.1f ps at %s, allowed %d, over %d pins" \
            $late $late_pin $limit [llength $pins]]
        verdict skew/$clock [expr {$late - $early <= $skew_limit}] [format "%.1f ps, from %.1f at %s, allowed %d" \
            [expr {$late - $early}] $early $early_pin $skew_limit]
    }
}

if {$failures} {
    puts "flat timing $mode $corner: $failures failed"
    exit 1
}
puts "flat timing $mode $corner: all passed"
exit 0
