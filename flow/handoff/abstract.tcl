source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
read_db $results/final.odb
set block [ord::get_db_block]
set unit [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]

# pin order
# Written from the pins' own shapes, before their wiring joins them.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pins: [$bterm getName] has other than one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    } else {
        error "pins: [$bterm getName] is on no edge"
    }
    lappend pins [list [lsearch {south east north west} $edge] $position $edge \
        [[$box getTechLayer] getName] [string tolower [$bterm getIoType]] [$bterm getName]]
}
set out [open $handoff/$level.pins w]
puts $out [format "%s %.3f %.3f" $level [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin order position edge layer direction name
    puts $out [format "%-5s %-2s %9.3f %-6s %s" $edge $layer $position $direction $name]
}
close $out
puts "pins: [llength $pins] signal pins written"

# abstract
# The keep-outs of the block's own routing are no shapes and are left out.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
source flow/pin_wiring.tcl
add_pin_wiring
write_abstract_lef $handoff/work/$level.raw.lef
