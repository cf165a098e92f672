set block [ord::get_db_block]
set db [ord::get_db]
set unit [$db getDbuPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# order by location
# The flops are walked in bands of ten rows, alternately west to east and east
# to west, and the walk is cut into equal chains, so each chain covers one
# compact stretch of the block.
set band [expr {round(10 * 0.27 * $unit)}]
set walk {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend walk [list $row $key $inst]
}
set walk [lsort -integer -index 1 $walk]
set walk [lsort -integer -index 0 $walk]
set flops [lmap entry $walk { lindex $entry 2 }]

set count [llength $flops]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_chain_offset + $chain}]
    set members [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    if {![llength $members]} {
        error "scan: chain $chain has no flops"
    }

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
    }
    # Each link runs from QN to SI, so the data inverts at every flop of a chain.
    foreach flop $members {
        set iterm [$flop findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set net [output_net $block $flop QN "[$flop getName]_scan_qn"]
    }

    # The chain ends in a buffer of its own, so a register that also drives a
    # functional output never shares its net with a scan port.
    set last [lindex $members end]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_chain_out_$port"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_chain_buffer_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $port has [llength $members] flops"
}

# partitions
# Each hardened partition brings its own four chains. Their inputs are wired
# in the RTL, and their outputs are joined to the parent's scan ports here.
foreach {instance first_port} $scan_partitions {
    set partition [$block findInst $instance]
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {$first_port + $chain}]
        set pin [$partition findITerm "scan_out\[$chain\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${instance}_scan_out_$chain"]
            $pin connect $net
        }
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        $scan_out disconnect
        $scan_out connect $net
    }
}

remove_dangling_buffers
remove_unused_ties

# port nets
# A scan port gets a net of its own name again, once the tie net that held
# that name has lost its last connection.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} continue
    set net [$bterm getNet]
    if {[$net getName] eq $name} continue
    set old [$block findNet $name]
    if {$old ne "NULL"} {
        if {[llength [$old getITerms]] || [llength [$old getBTerms]]} continue
        odb::dbNet_destroy $old
    }
    if {[llength [$net getBTerms]] == 1} {
        $net rename $name
    }
}
