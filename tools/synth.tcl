# gatesyn script: gatesyn tools/synth.tcl
# settings come from the environment that tools/tools.mk exports

set top $::env(SYNTH_TOP)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# slow corner, every threshold, macros last
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view [split [string trim $::env(SYNTH_EXTRA_LIBS)]] {
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has Q and no scan twin, so only DFFHQN is left for registers
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

set_thread_count $::env(SYNTH_THREADS)

foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    read_rtl -blackbox $module
}
foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [split [string trim $::env(SYNTH_KEEP_MODULES)]] {
    set_keep_hierarchy $module
}

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

set ::sdc_without_drivers 0
set ::core_period $::env(CORE_PERIOD)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist -flat $::env(SYNTH_NETLIST)
