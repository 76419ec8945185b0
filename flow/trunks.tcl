# Clock trunks

set stage_corners slow
source [file join [file dirname [info script]] load.tcl]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# The partition's abstract carries no antenna values, so a top net across
# its edge can break the rule in the GDS while the checker passes. Put a
# diode beside each partition input and beside each gate that a partition
# drives. They go in ahead of the trunks, so that a diode on a trunk net
# gets its own way up to Metal4.
if {$level eq "phasemeter"} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    proc add_diode {net x y} {
        global block diode diodes
        set cell [odb::dbInst_create $block $diode "partition_diode_$diodes"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr diodes
    }
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "quadrant"} continue
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                add_diode $net $x [expr {[[$partition getBBox] yMin] - [ord::microns_to_dbu 8]}]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ne $partition && ![[$load getInst] isBlock]} {
                        add_diode $net {*}[[$load getInst] getLocation]
                    }
                }
            }
        }
    }
    puts "trunks: $diodes diodes at partition pins"
    detailed_placement
    global_connect
}

# Give the trunk cells room on the levels that TRUNK_ROOM names. The tree
# builder can leave a clock's root buffer in a corner of the band under a
# partition, from where the planner finds no way east, so the root goes
# beside its pin and the trunk starts at the die edge. It also packs a
# gated subtree's buffers side by side, where their via stacks at double
# spacing leave a pin no way out, so each trunk cell keeps four free sites
# on either side.
if {[info exists ::env(TRUNK_ROOM)] && $level in $::env(TRUNK_ROOM)} {
    # A root beside its pin can stand far from the tree's first level. On
    # the top that is 2.1 mm of trunk, which the kit's extraction rules, the
    # ones sign-off reads, put at about 1.2 kohm and 0.3 pF: driven by the
    # root's buf_8 alone, its far pin would see 0.43 ns of slew at the slow
    # corner, over the SDC's 0.35 ns on clock paths, where the flow's own
    # extraction reads 0.31 ns. So a root net that reaches farther than
    # repeat_reach gets buf_16 repeaters spaced evenly along its way, east
    # or west first and then north or south, as the plan draws it. Each
    # piece is a trunk net. The root net has no branch ahead of the
    # repeaters, so every sink of the clock gains the same delay.
    set repeat_reach [ord::microns_to_dbu 1200]
    set repeat_master [[ord::get_db] findMaster sg13g2_buf_16]
    proc split_root_net {root} {
        global block repeat_reach repeat_master
        set net [[$root findITerm X] getNet]
        set loads {}
        set load_x 0
        set load_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                lassign [[$iterm getInst] getLocation] x y
                incr load_x $x
                incr load_y $y
            }
        }
        if {![llength $loads] || [llength [$net getBTerms]]} {
            return
        }
        set load_x [expr {$load_x / [llength $loads]}]
        set load_y [expr {$load_y / [llength $loads]}]
        lassign [$root getLocation] root_x root_y
        set dx [expr {$load_x - $root_x}]
        set dy [expr {$load_y - $root_y}]
        set length [expr {abs($dx) + abs($dy)}]
        set count [expr {int(ceil(double($length) / $repeat_reach)) - 1}]
        if {$count < 1} {
            puts [format "trunks: root net %s reaches %.1f um, no repeater" [$net getName] [ord::dbu_to_microns $length]]
            return
        }
        set rule [$block findNonDefaultRule clock_trunk]
        set input_net $net
        for {set index 1} {$index <= $count} {incr index} {
            set reach [expr {$length * $index / ($count + 1)}]
            if {$reach <= abs($dx)} {
                set x [expr {$root_x + ($dx < 0 ? -$reach : $reach)}]
                set y $root_y
            } else {
                set x $load_x
                set y [expr {$root_y + ($dy < 0 ? -1 : 1) * ($reach - abs($dx))}]
            }
            set repeater [odb::dbInst_create $block $repeat_master "[$root getName]_repeat_$index"]
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            set output_net [odb::dbNet_create $block "[$net getName]_repeat_$index"]
            $output_net setSigType CLOCK
            $output_net setNonDefaultRule $rule
            [$repeater findITerm A] connect $input_net
            [$repeater findITerm X] connect $output_net
            puts [format "trunks: repeater %s at %.1f %.1f um" [$repeater getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set input_net $output_net
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        puts [format "trunks: root net %s reaches %.1f um, repeaters %d" [$net getName] \
            [ord::dbu_to_microns $length] $count]
    }

    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {[$root isBlock] || ![string match sg13g2_buf* [[$root getMaster] getName]]} continue
        set pin [$bterm getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set inside [ord::microns_to_dbu 10]
        if {[$pin xMin] - [$die xMin] < [$die xMax] - [$pin xMax]} {
            set x [expr {[$pin xMax] + $inside}]
        } else {
            set x [expr {[$pin xMin] - $inside - [[$root getMaster] getWidth]}]
        }
        $root setLocation $x $pin_y
        $root setPlacementStatus PLACED
        puts "trunks: root [$root getName] of [$bterm getName] moved beside its pin"
        split_root_net $root
    }
    set roomy {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
                lappend roomy [$inst getName]
            }
        }
    }
    set roomy [get_cells [lsort -unique $roomy]]
    set_placement_padding -instances $roomy -left 4 -right 4
    detailed_placement
    set_placement_padding -instances $roomy -left 0 -right 0
    check_placement -verbose
    global_connect
    puts "trunks: [llength $roomy] trunk cells placed again with four free sites each side"
}

# Collect the trunk nets, which carry the clock_trunk rule since the tree
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets $net
    }
}
puts "trunks: [llength $trunk_nets] trunk nets"

# Lock every cell on a trunk net, since later legalization and repair must
# not move or resize a cell under its via stack
set trunk_cells {}
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
            lappend trunk_cells [$inst getName]
        }
    }
}
set_dont_touch [get_cells $trunk_cells]
puts "trunks: [llength $trunk_cells] cells locked"

# Write what the plan needs: the die, the obstacles on Metal2 to Metal5 and
# each trunk net's pins
proc box_line {kind layer box} {
    return "$kind $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc pin_boxes {iterm} {
    # Pin shapes of a cell in the die's coordinates
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            switch $orient {
                R0 {}
                MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default { error "trunks: [$inst getName] has orientation $orient" }
            }
            lappend boxes [list [$layer getName] [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] \
                [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]]
        }
    }
    return $boxes
}

set plan_input $level_dir/trunks.in
set channel [open $plan_input w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "dbu $dbu"
set routing_layers {Metal2 Metal3 Metal4 Metal5}

# Supply grid shapes, vias over the layers that they join
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                    if {$layer in $routing_layers} {
                        puts $channel [box_line obstacle $layer [$sbox getBox]]
                    }
                }
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer in $routing_layers} {
                    puts $channel [box_line obstacle $layer [$sbox getBox]]
                }
            }
        }
    }
}

# SRAMs and partitions, on every layer that they block
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set layers {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $routing_layers && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    foreach layer $layers {
        puts $channel "[box_line block $layer [$inst getBBox]] [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getNonDefaultRule] ne "NULL"} continue
        foreach shape [pin_boxes $iterm] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer in $routing_layers} {
                puts $channel "obstacle $layer $x0 $y0 $x1 $y1"
            }
        }
    }
}

# Other ports and routing blockages
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $routing_layers} {
                puts $channel [box_line obstacle $layer $box]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
        puts $channel [box_line obstacle [$layer getName] $box]
    }
}

# Trunk pins: cell pins with the cell's outline, partition pins and ports
foreach net $trunk_nets {
    puts $channel "net [$net getName]"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        set kind [expr {[$inst isBlock] ? "macro" : "cell"}]
        set box [$inst getBBox]
        puts $channel "pin $kind [$inst getName] [[$iterm getMTerm] getName] $direction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        foreach shape [pin_boxes $iterm] {
            puts $channel "shape $shape"
        }
    }
    foreach bterm [$net getBTerms] {
        puts $channel "pin port [$bterm getName] PIN [string tolower [$bterm getIoType]] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $channel [box_line shape [[$box getTechLayer] getName] $box]
            }
        }
    }
}
close $channel

# Plan the trunks on Metal4 and Metal5, with stacks inside the cells
set plan $level_dir/trunks.plan
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] trunk_plan.py] $plan_input $plan >@ stdout 2>@ stderr

# Draw the plan as special wiring, which the router leaves alone and routes
# around. The route stage turns it into signal wiring for extraction.
source [file join [file dirname [info script]] trunk_wiring.tcl]
set drawn [draw_trunks $plan special]
puts "trunks: [llength $drawn] trunk nets drawn as special wiring"

write_db $level_dir/trunks.odb
