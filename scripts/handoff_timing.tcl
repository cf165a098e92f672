# Run from the project root with CORNER, CORE_PERIOD, PLATFORM_DIR, VIEW_LEF,
# VIEW_LIBERTY, VIEW_CLOCKS, CHIP_NETLIST, CHIP_SDC, BUDGETS and CHECK_DIR set.

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEW_LEF)
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_$release.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(CHIP_NETLIST)
link_design chip

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# the block's clock arrivals, from the record beside its timing view
set record [open $::env(VIEW_CLOCKS)]
foreach {clock mean early late} [read $record] {
    set arrivals($clock) [list $early $late]
    puts "clocks: $clock mean $mean ps, reference register $early to $late ps"
}
close $record
set ::core_period $::env(CORE_PERIOD)
read_sdc $::env(CHIP_SDC)

# chip registers at their budgets
# The budgets go in as the registers' own delays and checks, through SDF.
set sdf_file $::env(CHECK_DIR)/chip_$corner.sdf
set sdf [open $sdf_file w]
puts $sdf "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DESIGN \"chip\")\n  (TIMESCALE 1ps)"
set budgets [open $::env(BUDGETS)]
set rows 0
foreach line [split [read $budgets] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line pattern clock late early
    lassign [expr {$clock eq "pin" ? {0 0} : $arrivals($clock)}] early_clock late_clock
    set flops [get_cells $pattern]
    if {![llength $flops]} {
        error "budgets: $pattern matches no register"
    }
    foreach flop $flops {
        set name [get_full_name $flop]
        set_clock_latency -min $early_clock [get_pins $name/CLK]
        set_clock_latency -max $late_clock [get_pins $name/CLK]
        if {$late eq "-"} continue
        puts -nonewline $sdf "  (CELL (CELLTYPE \"[get_name [$flop liberty_cell]]\") (INSTANCE $name)"
        if {[string match capture_* $name]} {
            puts $sdf " (TIMINGCHECK (SETUP D (posedge CLK) (${late}::$late)) (HOLD D (posedge CLK) (${early}::$early))))"
        } else {
            puts $sdf " (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN (${early}::$late) (${early}::$late)))))"
        }
    }
    incr rows
}
close $budgets
puts $sdf ")"
close $sdf
read_sdf $sdf_file
puts "budgets: $rows rows applied"

# every pin of the block that the chip wires has a timing port
set engine [get_cells u_engine]
set missing {}
foreach pin [get_pins -of_objects $engine] {
    if {[$pin liberty_port] eq "NULL"} {
        lappend missing [get_name $pin]
    }
}
verdict ports/$corner [expr {![llength $missing]}] \
    "[llength [get_pins -of_objects $engine]] pins wired, without a timing port: [expr {[llength $missing] ? $missing : "none"}]"

# pins with arcs in the timing view
set timed {}
foreach edge [concat {*}[get_timing_edges -of_objects $engine]] {
    dict set timed [get_full_name [$edge to_pin]] 1
}

# every chip register on a timed pin reaches the block through a met path
set groups {launch_cur launch_rec launch_res launch_axi phase_clk reset_ launch_scan
    capture_cur capture_rec capture_res capture_axi capture_scan}
foreach group $groups {
    set count 0
    set worst(max) 1e30
    set worst(min) 1e30
    set lost {}
    foreach flop [get_cells ${group}*] {
        set name [get_full_name $flop]
        if {[string match capture_* $name]} {
            set pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/D]] -filter "direction == output"] 0]
        } else {
            set pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/QN]] -filter "direction == input"] 0]
        }
        set pin_name [get_full_name $pin]
        if {![dict exists $timed $pin_name]} continue
        incr count
        set found 0
        foreach side {max min} {
            foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
                set found 1
                set worst($side) [expr {min($worst($side), [get_property $path slack])}]
            }
        }
        if {!$found} {
            lappend lost $name
        }
    }
    set ok [expr {$count > 0 && ![llength $lost] && $worst(max) >= 0 && $worst(min) >= 0}]
    set setup [expr {$worst(max) < 1e29 ? [format "%.1f ps" $worst(max)] : "none"}]
    set hold [expr {$worst(min) < 1e29 ? [format "%.1f ps" $worst(min)] : "none"}]
    set detail "$count registers on timed pins, worst setup slack $setup, worst hold slack $hold"
    if {[llength $lost]} {
        append detail ", no timed path from or to $lost"
    }
    verdict $group/$corner $ok $detail
}

# every pin without arcs, for comparison with the netlist
set untimed {}
foreach pin [get_pins -of_objects $engine] {
    if {[get_name $pin] ne "clk" && ![dict exists $timed [get_full_name $pin]]} {
        lappend untimed [get_name $pin]
    }
}
set out [open $::env(CHECK_DIR)/untimed_view_$corner.txt w]
puts $out [join [lsort -dictionary $untimed] \n]
close $out
puts "pins without arcs in the timing view: [llength $untimed]"

# the whole chip
verdict chip/$corner [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0}] \
    [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

if {$failures} {
    puts "handoff timing $corner: $failures failed"
    exit 1
}
puts "handoff timing $corner: all passed"
