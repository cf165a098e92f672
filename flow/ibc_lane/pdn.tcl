source flow/common.tcl

read_libraries
read_db $results/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# The grid ends on M6, whose straps are the lane's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bank grid
# The banks bring their supplies out on M4 and are obstructed up to M4 only, so
# the M5 straps run across them and drop onto their pins.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M6 beyond the bank row
set unit [[ord::get_db] getDbuPerMicron]
set die [[ord::get_db_block] getDieArea]
odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M6] \
    [$die xMin] [expr {round($top_layer_reach * $unit)}] [$die xMax] [$die yMax]

run_hook pdn
write_stage pdn
