source flow/common.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
read_libraries $corner
read_db $results/final.odb

# The views are timed without the input driving cell, which the parent adds
# itself and which would otherwise count twice in every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
# The abstract keeps the real shapes, so that the top can route on M6 between
# the supply straps. The M6 keep-out of the lane's own routing is no shape and
# is left out of it.
if {$corner eq "SS"} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    source flow/pin_wiring.tcl
    add_pin_wiring
    write_abstract_lef $results/$level.raw.lef
    puts [exec python3 flow/trim_obstructions.py $results/$level.raw.lef $results/$level.lef]
}
