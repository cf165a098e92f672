# Run from the project root with MODE, CORNER, PLATFORM_DIR, HANDOFF_DIR,
# HANDOFF_NAME (the constraints of one grade) and CHECK_DIR set. NETLIST may
# name another netlist of the top.

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$handoff/ibc_engine.v"}]

foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $handoff/ibc_lane.v
read_verilog $netlist
link_design ibc_engine

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# every name found
sta::redirect_string_begin
read_sdc $handoff/$::env(HANDOFF_NAME).$mode.sdc
set messages [sta::redirect_string_end]
set unmatched [lsearch -all -inline -regexp [split $messages \n] {(?i)not found|no match|matches nothing|unknown}]
verdict names/$mode/$corner [expr {![llength $unmatched]}] \
    "[expr {[llength $unmatched] ? [join [lrange $unmatched 0 5] "; "] : "every name of the constraints found"}]"

read_spef $handoff/ibc_engine.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $handoff/ibc_lane.spef
}

# endpoints and clocks
# An input port that drives nothing is reported as an unconstrained endpoint.
# It is listed and let pass, since there is no path to constrain.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set unloaded {}
set problems {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
        lappend unloaded $name
    } else {
        lappend problems $name
    }
}
verdict constrained/$mode/$corner [expr {![llength $problems]}] \
    "[expr {[llength $problems] ? [join [lrange $problems 0 12] "; "] : "no unconstrained endpoint, unclocked register, loop or bad generated clock"}]"
puts "inputs that drive nothing: [expr {[llength $unloaded] ? $unloaded : "none"}]"

# ports that no path of this mode reaches, for comparison with the timing view
set untimed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk VDD VSS}} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $side $port -path_delay min_max -group_path_count 1]]} {
        lappend untimed $name
    }
}
set out [open $::env(CHECK_DIR)/untimed_netlist_${mode}_$corner.txt w]
puts $out [join [lsort -dictionary $untimed] \n]
close $out
puts "ports without a timed path: [llength $untimed]"

# slack
set hold [worst_slack -min]
verdict hold/$mode/$corner [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
if {$corner eq "SS"} {
    set setup [worst_slack -max]
    verdict setup/$mode/$corner [expr {$setup >= 0}] [format "worst setup slack %.1f ps" $setup]
}

if {$failures} {
    puts "handoff constraints $mode $corner: $failures failed"
    exit 1
}
puts "handoff constraints $mode $corner: all passed"
