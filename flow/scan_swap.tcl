set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set scan_enable [port_net $block scan_en]

# flops to scan flops
# ASAP7 scan flops have QN only, as DFFHQN does, so the swap keeps polarity.
# The master is replaced by a new instance of the same name, because the scan
# twin has two more pins and odb swaps only between masters with equal pins.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        incr kept
        continue
    }
    set connections {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        lappend connections $pin [$iterm getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept left out"

# clock gates
# Gates that synthesis inferred have their test enable tied low. Every gate
# must open in shift, so each one is moved onto scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne $scan_enable} {
        $iterm disconnect
        $iterm connect $scan_enable
        incr gates
    }
}
puts "scan: $gates clock gates moved onto scan_en"

remove_unused_ties
