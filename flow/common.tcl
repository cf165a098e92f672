set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

set site_width 0.054
set row_height 0.27

proc read_libraries {{corner SS}} {
    global platform macro_masters extra_libs
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    foreach view $extra_libs {
        read_liberty [string map [list _SS.lib _$corner.lib] $view]
    }
}

proc read_physical {} {
    global platform macro_masters extra_lefs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach view $extra_lefs {
        read_lef $view
    }
}

proc read_stage {name} {
    global results platform
    read_libraries
    read_db $results/$name.odb
    read_sdc constraints/$::level.func.sdc
    source $platform/setRC.tcl
}

proc write_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

proc snap {value pitch} {
    expr {round(ceil($value / $pitch - 1e-9)) * $pitch}
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# Standard-cell area with every DFFHQN counted at the size of its scan twin.
proc cell_area_after_scan {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[regexp {^DFFHQN(x[123])_(.*)$} $name -> size rest]} {
            set master [$db findMaster SDFH${size}_$rest]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set unit [$db getDbuPerMicron]
    expr {$area / $unit / $unit}
}

proc macro_area {{masters *}} {
    set unit [[ord::get_db] getDbuPerMicron]
    set area 0.0
    foreach inst [macro_instances] {
        set master [$inst getMaster]
        if {![string match $masters [$master getName]] && [$master getName] ni $masters} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    return $area
}

proc report_stage {name} {
    global results
    set report $results/$name.rpt
    report_design_area > $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
}

proc remove_unused_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}
