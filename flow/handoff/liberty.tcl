source flow/common.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
read_libraries $corner
read_db $results/final.odb

# The views are timed without the input driving cell, which the chip adds
# itself and which would otherwise count twice in every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

# The port budgets count from the clock arrival at the register nearest the
# mean, which the timing view does not hold, so it is written beside it: the
# mean of all registers, then that register's early and late arrival.
set record [open $handoff/${level}_$corner.clocks w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text {report_arrival -digits 1 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "clocks: no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $record [format "%s %.1f %s %s" $clock [mean_clock_arrival $clock] $early $late]
}
close $record
