# A pin's own wiring on the pin's layer joins the pin in the abstract. Left
# out, the parent's router takes the wire beyond the pin's end for an
# obstruction of another net and keeps an end-of-line space from it.

proc layer_boxes {shape layer} {
    if {![$shape isVia]} {
        if {[$shape getTechLayer] ne $layer} {
            return {}
        }
        set box [$shape getBox]
        return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [[$shape getTechVia] getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 >= $bx1 && $ax2 <= $bx2 && $ay1 >= $by1 && $ay2 <= $by2}
}

proc add_pin_wiring {} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set added 0
    set pins 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set wire [[$bterm getNet] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set layer [$pin_box getTechLayer]
                set pin [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]

                # the net's shapes on this layer
                set candidates {}
                $iterator begin $wire
                while {[$iterator next $shape]} {
                    foreach box [layer_boxes $shape $layer] {
                        if {![inside $box $pin]} {
                            lappend candidates $box
                        }
                    }
                }

                # those joined to the pin, directly or through each other
                set joined [list $pin]
                set grown 1
                while {$grown} {
                    set grown 0
                    set rest {}
                    foreach box $candidates {
                        set hit 0
                        foreach member $joined {
                            if {[touches $box $member]} {
                                set hit 1
                                break
                            }
                        }
                        if {$hit} {
                            lappend joined $box
                            set grown 1
                        } else {
                            lappend rest $box
                        }
                    }
                    set candidates $rest
                }

                if {[llength $joined] > 1} {
                    incr pins
                }
                foreach box [lrange $joined 1 end] {
                    odb::dbBox_create $bpin $layer {*}$box
                    incr added
                }
            }
        }
    }
    puts "pin wiring: $added shapes joined to $pins pins"
}
