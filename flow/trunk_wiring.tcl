# Clock trunk wiring

# Draw the planned trunks as special wiring, which the router keeps and
# routes around, or as signal wiring under the trunk rule, which
# extraction and the DEF see. Either replaces what the nets carry.
proc draw_trunks {plan kind} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set rule [$block findNonDefaultRule clock_trunk]
    set encoder [odb::new_dbWireEncoder]
    set nets {}
    set channel [open $plan]
    while {[gets $channel line] >= 0} {
        set words [split $line]
        switch [lindex $words 0] {
            net {
                if {[llength $nets] && $kind eq "signal"} {
                    $encoder end
                }
                set net [$block findNet [lindex $words 1]]
                foreach swire [$net getSWires] {
                    odb::dbSWire_destroy $swire
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                if {$kind eq "special"} {
                    $net setSpecial
                    set swire [odb::dbSWire_create $net ROUTED]
                } else {
                    $net clearSpecial
                    $encoder begin [odb::dbWire_create $net]
                }
                lappend nets $net
            }
            wire {
                lassign $words - layer x0 y0 x1 y1 width
                set tech_layer [$tech findLayer $layer]
                if {$kind eq "signal"} {
                    $encoder newPath $tech_layer ROUTED [$rule getLayerRule $tech_layer]
                    $encoder addPoint $x0 $y0
                    $encoder addPoint $x1 $y1
                } else {
                    set half [expr {$width / 2}]
                    odb::dbSBox_create $swire $tech_layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] NONE
                }
            }
            via {
                lassign $words - name x y
                set via [$tech findVia $name]
                if {$kind eq "signal"} {
                    $encoder newPath [$via getBottomLayer] ROUTED [$rule getLayerRule [$via getBottomLayer]]
                    $encoder addPoint $x $y
                    $encoder addTechVia $via
                } else {
                    odb::dbSBox_create $swire $via $x $y NONE
                }
            }
            fences {
                break
            }
            default {
                error "trunks: unparsed line in $plan: $line"
            }
        }
    }
    close $channel
    if {[llength $nets] && $kind eq "signal"} {
        $encoder end
    }
    return $nets
}

# Total length of the nets' signal wiring in database units
proc wire_length {nets} {
    set length 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            set length [expr {$length + [[$net getWire] getLength]}]
        }
    }
    return $length
}

# Hold other nets at the trunk rule's spacing while the trunks are special
# wiring, by the plan's thin fences a wide wire's spacing outside each trunk
# wire. Without an argument, remove the fences again.
proc hold_trunk_spacing {{plan ""}} {
    global trunk_blockages
    set block [ord::get_db_block]
    if {$plan eq ""} {
        foreach blockage $trunk_blockages {
            odb::dbObstruction_destroy $blockage
        }
        set trunk_blockages {}
        return
    }
    set tech [[ord::get_db] getTech]
    set trunk_blockages {}
    set channel [open $plan]
    while {[gets $channel line] >= 0} {
        lassign [split $line] kind layer x0 y0 x1 y1
        if {$kind eq "fence"} {
            lappend trunk_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return [llength $trunk_blockages]
}
