source flow/common.tcl

set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
read_corner_libraries
read_db $results/final.odb
set ::sdc_without_drivers 1
set ::clock_tree_built 1
set source constraints/$level.$mode.sdc
read_sdc $source
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# The chip has no copy of the sign-off helper that finds the register nearest
# the mean clock arrival, so that register is named outright.
set in [open $source]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out {}
set fired {}
set skip 0
foreach line $lines {
    if {$skip} {
        if {$line eq "\}"} {
            set skip 0
        }
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        lassign [at_mean_arrival $clock] -> clock_name -> pin
        lappend out "# the register nearest the mean arrival of $clock_name" \
            "set $name {-clock $clock_name -reference_pin [get_full_name $pin]}"
        dict incr fired reference
        continue
    }
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        dict incr fired helper
        continue
    }
    # the grade's core period in place of the default
    if {[regexp {^if \{!\[info exists ::core_period\]} $line]} {
        if {[string match "# 909 ps unless*" [lindex $out end]]} {
            set out [lrange $out 0 end-1]
        }
        lappend out "# core clock period of this grade" "set ::core_period $::core_period"
        dict incr fired period
        set skip 1
        continue
    }
    # the switch of the block's own timing views, with the driving cell it guards
    if {[regexp {^if \{!\[info exists ::sdc_without_drivers\]} $line]} {
        dict incr fired drivers
        set skip 1
        continue
    }
    if {$line eq "# mode"} {
        lappend out "# clocks as built" "set_propagated_clock \[all_clocks\]" ""
        dict incr fired propagated
    }
    lappend out $line
}
foreach rule {reference helper drivers propagated period} {
    if {![dict exists $fired $rule]} {
        error "constraints: $source has no line for the $rule rule"
    }
}
set name $::env(HANDOFF_NAME)
set handle [open $handoff/$name.$mode.sdc w]
puts $handle [join $out \n]
close $handle
puts "constraints: $handoff/$name.$mode.sdc at $::core_period ps, rules [dict get $fired]"
