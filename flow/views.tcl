source flow/common.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
read_libraries $corner
read_db $results/place.odb

# The views are timed without the input driving cell, which the parent adds
# itself and which would otherwise count twice in every arc.
set ::sdc_without_drivers 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
