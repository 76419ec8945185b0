# Functional ECO

set ::clock_tree_built 1
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set final_dir $level_dir/final
file mkdir $final_dir
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
source [file join [file dirname [info script]] trunk_wiring.tcl]
set trunk_plan $::env(TRUNK_PLAN)
set extract_options [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1]
set db [ord::get_db]
set fanout_limit 8

# Extract and time through a SPEF, as the route stage does
proc time_extracted {name} {
    global extract_options level_dir
    extract_parasitics {*}$extract_options
    write_spef $level_dir/$name.spef
    read_spef $level_dir/$name.spef
    puts [format "eco: %s, setup %.3f ns at slow, hold %.3f ns at fast" \
        $name [scene_slack slow max] [scene_slack fast min]]
}
time_extracted released

# Note every released cell, its place and its status
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set trunk_nets {}
set channel [open $trunk_plan]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        dict set trunk_nets [lindex $line 1] 1
    }
}
close $channel

# Kinds of cell by master
proc is_flop {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}
proc is_clock_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Where a net is driven, or its port
proc source_point {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return ""
}

# Note each net's pins, to find the nets that the ECO touches
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set released_pins {}
foreach net [$block getNets] {
    dict set released_pins [$net getName] [net_pins $net]
}

# Open a session of edits for the global router
global_route -start_incremental

# Free a pin for new wiring, also on a clock gate kept from synthesis
proc free_pin {iterm} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $inst setDoNotTouch $kept
}
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# New flops are made as their scan twins, as the flow's scan stage does
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set new_flops {}

# Read the plan
set new_cells {}
set new_nets {}
set chooses {}
set clocks {}
set rewired 0
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name
            if {[dict exists $scan_twin $master_name]} {
                set master_name [dict get $scan_twin $master_name]
            } elseif {[string match sg13g2_*df* $master_name] || [string match sg13g2_dl* $master_name]} {
                error "eco: no scan twin for $name ($master_name)"
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "eco: cannot create $name"
            }
            dict set new_cells $name $inst
            if {[is_flop $inst]} {
                lappend new_flops $inst
            }
        }
        net {
            set net [odb::dbNet_create $block [lindex $words 1]]
            if {$net eq "NULL"} {
                error "eco: net [lindex $words 1] exists already"
            }
            dict set new_nets [lindex $words 1] $net
        }
        connect {
            lassign $words - name pin net_name
            set inst [$block findInst $name]
            set net [expr {[dict exists $new_nets $net_name] ? [dict get $new_nets $net_name] : [$block findNet $net_name]}]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco: unparsed connection $line"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                free_pin $iterm
                incr rewired
            }
            join_pin $iterm $net
        }
        choose {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} {
                error "eco: unparsed choice $line"
            }
            set candidates {}
            foreach net_name [lrange $words 3 end] {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "eco: no net $net_name"
                }
                lappend candidates $net
            }
            set iterm [$inst findITerm [lindex $words 2]]
            if {[$iterm getNet] ne "NULL"} {
                free_pin $iterm
                incr rewired
            }
            lappend chooses [list $iterm $candidates]
        }
        clock {
            lappend clocks [lrange $words 1 end]
        }
        near - dead {
            lappend notes $words
        }
        default {
            error "eco: unparsed plan line: $line"
        }
    }
}
close $channel
puts "eco: [dict size $new_cells] new cells, $rewired pins of released cells rewired"

# Take each new flop's scan enable from the tree that drives the released
# flops' scan enables
set scan_nets {}
foreach inst [$block getInsts] {
    set scan_enable [$inst findITerm SCE]
    if {$scan_enable ne "NULL" && [is_flop $inst] && [$scan_enable getNet] ne "NULL"} {
        dict set scan_nets [$scan_enable getNet] 1
    }
}
set scan_nets [dict keys $scan_nets]
foreach inst $new_flops {
    lappend chooses [list [$inst findITerm SCE] $scan_nets]
}

# Place each new cell first where its released neighbours are
proc neighbours {inst candidates_of} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                lappend points [center $other_inst]
            }
        }
    }
    if {[dict exists $candidates_of $inst]} {
        foreach net [dict get $candidates_of $inst] {
            set point [source_point $net]
            if {$point ne ""} {
                lappend points $point
            }
        }
    }
    return $points
}
# A pin with many equivalent nets, such as a reset, says little of where
# its cell belongs
set candidates_of {}
foreach choice $chooses {
    lassign $choice iterm candidates
    if {[llength $candidates] <= 16} {
        dict lappend candidates_of [$iterm getInst] [lindex $candidates 0]
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $new_cells {
        set points [neighbours $inst $candidates_of]
        if {![llength $points]} continue
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set middle [expr {[llength $points] / 2}]
        $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
        $inst setPlacementStatus PLACED
    }
}

# Give the new pins on a tree, such as the reset's, buffers of their own,
# one for each group of up to a leaf's load, so that hold repair on them
# leaves the released tree as it is. Each buffer takes its input from the
# tree in turn.
set tree_buffers 0
set trees {}
foreach choice $chooses {
    lassign $choice iterm candidates
    if {[llength $candidates] > 16} {
        dict lappend trees $candidates $iterm
    }
}
set kept_chooses {}
foreach choice $chooses {
    lassign $choice iterm candidates
    if {[llength $candidates] <= 16 || [llength [dict get $trees $candidates]] < 4} {
        lappend kept_chooses $choice
    }
}
set chooses $kept_chooses
dict for {candidates iterms} $trees {
    if {[llength $iterms] < 4} continue
    set order {}
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        lappend order [list $x $y $iterm]
    }
    set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 2}]
    set groups [expr {([llength $order] + $fanout_limit - 1) / $fanout_limit}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $order [expr {$group * [llength $order] / $groups}] [expr {($group + 1) * [llength $order] / $groups - 1}]]
        incr tree_buffers
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "eco_tree_buffer_$tree_buffers"]
        dict set new_cells [$buffer getName] $buffer
        set net [odb::dbNet_create $block "eco_tree_$tree_buffers"]
        [$buffer findITerm X] connect $net
        set xs 0
        set ys 0
        foreach iterm $members {
            $iterm connect $net
            lassign [center [$iterm getInst]] x y
            incr xs $x
            incr ys $y
        }
        $buffer setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend chooses [list [$buffer findITerm A] $candidates]
    }
}
puts "eco: $tree_buffers buffers for new pins on trees"

# Connect each chosen pin to the nearest equivalent net with room, a net
# left without loads by the rewiring first, a port's own net last. Among
# the many nets of a tree, such as the reset's, each load already on a net
# counts as 20 um more, to spread the new loads over the tree's drivers.
set load_cost [expr {20 * $dbu}]
proc choose_net {iterm candidates} {
    global fanout_limit load_cost
    set point [center [$iterm getInst]]
    set best NULL
    set best_cost {}
    set tree [expr {[llength $candidates] > 16}]
    foreach net $candidates {
        set loads [load_count $net]
        set source [source_point $net]
        if {$source eq ""} continue
        set cost [distance $point $source]
        if {$tree} {
            set cost [expr {$cost + $loads * $load_cost}]
        }
        if {$loads >= $fanout_limit} {
            set cost [expr {$cost + 1e8}]
        }
        if {$loads == 0} {
            set cost -1
        }
        if {[llength [$net getBTerms]]} {
            set cost [expr {$cost + 1e9}]
        }
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} {
        error "eco: no net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    join_pin $iterm $best
}

# A new clock gate's pins are joined once the gate has its place
set choices_made 0
set gate_choices {}
foreach choice $chooses {
    lassign $choice iterm candidates
    if {[is_clock_gate [$iterm getInst]]} {
        lappend gate_choices $choice
        continue
    }
    choose_net $iterm $candidates
    incr choices_made
}
puts "eco: $choices_made pins joined to released nets"

# Clock sources of the released leaf nets, those that clock flops or clock
# gates, through buffers and inverters
proc leaf_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            return [list gate [$inst getName] $inverted]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf* $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
proc clocks_macro {net depth} {
    if {$depth > 16} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        set master [[$inst getMaster] getName]
        if {[is_clock_gate $inst] || [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [clocks_macro [$output getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set leaves {}
set gate_leaves {}
foreach net [$block getNets] {
    if {[dict exists $trunk_nets [$net getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ([is_flop $inst] || [is_clock_gate $inst])} {
            incr sinks
        }
    }

    # A load on a net that clocks a macro further down would move the
    # macro's clock against its data
    if {!$sinks || [clocks_macro $net 0]} continue
    set source [leaf_source $net]
    if {[llength $source] && ![lindex $source 2]} {
        dict lappend leaves [lrange $source 0 1] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
                dict set gate_leaves $net 1
            }
        }
    }
}

dict for {source nets} $leaves {
    set room 0
    foreach net $nets {
        incr room [expr {max(0, $fanout_limit - [load_count $net])}]
    }
    puts "eco: [llength $nets] leaf nets of [join $source], $room free loads"
}

# Join clock pins to the nearest leaf nets with room among their sources.
# New flops, and any pins for which the sources have too little room, take
# their clock from new leaf buffers, one for each group of up to a leaf's
# load. A clock gate or a new leaf buffer goes on a leaf that clocks other
# gates where it can, 1 mm counting for such a leaf, because the tree
# reaches those leaves about a gate's delay earlier than the flops' own.
set clock_buffers 0
proc join_leaves {iterms sources} {
    global leaves gate_leaves fanout_limit block db clock_buffers new_cells dbu
    set nets {}
    foreach source $sources {
        if {[dict exists $leaves $source]} {
            lappend nets {*}[dict get $leaves $source]
        }
    }
    if {![llength $nets]} {
        error "eco: no leaf net of [join $sources {, }]"
    }
    set room 0
    foreach net $nets {
        incr room [expr {max(0, $fanout_limit - [load_count $net])}]
    }
    set through {}
    set direct {}
    foreach iterm $iterms {
        if {[is_flop [$iterm getInst]] || $room < [llength $iterms]} {
            lappend through $iterm
        } else {
            lappend direct $iterm
        }
    }
    if {[llength $through]} {
        set order {}
        foreach iterm $through {
            lassign [center [$iterm getInst]] x y
            lappend order [list $x $y $iterm]
        }
        set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 2}]
        set groups [expr {([llength $order] + $fanout_limit - 1) / $fanout_limit}]
        set buffered {}
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $order [expr {$group * [llength $order] / $groups}] [expr {($group + 1) * [llength $order] / $groups - 1}]]
            incr clock_buffers
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "eco_clock_buffer_$clock_buffers"]
            dict set new_cells [$buffer getName] $buffer
            set clock_net [odb::dbNet_create $block "eco_clock_$clock_buffers"]
            $clock_net setSigType CLOCK
            [$buffer findITerm X] connect $clock_net
            set xs 0
            set ys 0
            foreach iterm $members {
                $iterm connect $clock_net
                lassign [center [$iterm getInst]] x y
                incr xs $x
                incr ys $y
            }
            $buffer setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
            $buffer setPlacementStatus PLACED
            lappend buffered [$buffer findITerm A]
        }
        puts "eco: $groups leaf buffers for [llength $through] clock pins of [join $sources {, }], which have $room free loads"
        set iterms [concat $direct $buffered]
    }
    foreach iterm $iterms {
        set point [center [$iterm getInst]]
        set gate [expr {[is_clock_gate [$iterm getInst]] || [string match eco_clock_buffer_* [[$iterm getInst] getName]]}]
        set best NULL
        foreach net $nets {
            if {[load_count $net] >= $fanout_limit} continue
            set cost [distance $point [source_point $net]]
            if {$gate && ![dict exists $gate_leaves $net]} {
                set cost [expr {$cost + 1000 * $dbu}]
            }
            if {$best eq "NULL" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best eq "NULL"} {
            error "eco: no leaf net of [join $sources {, }] has room"
        }
        $iterm connect $best
    }
}

# Legalize the new cells alone. Released cells are locked, and the fill
# cells come out of the rows until the new cells have their sites.
remove_fillers
proc legalize_new_cells {} {
    global block released
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released $name]} {
            $inst setPlacementStatus [lindex [dict get $released $name] 2]
        }
    }
}
legalize_new_cells

# Drive the flops of each new clock gate through a strong buffer and a
# buffer for each group of up to a leaf's load, since the gate alone is too
# weak for the clock's slew. The gate stays one cell, as the RTL has it. The
# flops, now at their sites, are halved along the longer side of their box
# until each group fits. Each group's buffer goes to its group's centre, and
# the gate and its strong buffer to the centre of those.
set gate_load $fanout_limit
proc bisect {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$wide ? 0 : 1}] $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}
set gate_loads {}
foreach entry $clocks {
    lassign $entry name pin kind source
    if {$kind eq "gate"} {
        dict lappend gate_loads $source [[$block findInst $name] findITerm $pin]
    }
}
set gate_buffers 0
set new_clock_nets {}
dict for {gate_name pins} $gate_loads {
    set gate [$block findInst $gate_name]
    set gate_net [[$gate findITerm GCLK] getNet]
    set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "${gate_name}_driver"]
    dict set new_cells [$driver getName] $driver
    [$driver findITerm A] connect $gate_net
    set gated_net [odb::dbNet_create $block "${gate_name}_gated"]
    $gated_net setSigType CLOCK
    [$driver findITerm X] connect $gated_net
    lappend new_clock_nets $gate_net $gated_net
    set groups [bisect $pins $gate_load]
    if {[llength $groups] > $fanout_limit} {
        error "eco: $gate_name drives more flops than one level of buffers can"
    }
    set group 0
    set gate_xs 0
    set gate_ys 0
    foreach members $groups {
        incr group
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "${gate_name}_buffer$group"]
        dict set new_cells [$buffer getName] $buffer
        [$buffer findITerm A] connect $gated_net
        set clock_net [odb::dbNet_create $block "${gate_name}_clock$group"]
        $clock_net setSigType CLOCK
        lappend new_clock_nets $clock_net
        [$buffer findITerm X] connect $clock_net
        set xs 0
        set ys 0
        foreach iterm $members {
            $iterm connect $clock_net
            lassign [center [$iterm getInst]] x y
            incr xs $x
            incr ys $y
        }
        set x [expr {$xs / [llength $members]}]
        set y [expr {$ys / [llength $members]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr gate_xs $x
        incr gate_ys $y
        incr gate_buffers
    }
    foreach cell [list $gate $driver] {
        $cell setLocation [expr {$gate_xs / $group}] [expr {$gate_ys / $group}]
        $cell setPlacementStatus PLACED
    }
}
puts "eco: $gate_buffers buffers behind new clock gates"

# The nets from a new gate to its buffers clock no register directly, so
# they are trunk nets and take the trunks' rule, wider and farther from
# other wires, which the router keeps on the clock's layers
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $new_clock_nets {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set leaf 1
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $trunk_rule
        $net setSigType CLOCK
    }
}

# Join the remaining clock pins to leaf nets, a new gate also behind a
# released gate that it implies
set requests {}
set joined {}
foreach entry $clocks {
    lassign $entry name pin kind source
    if {$kind eq "gate"} continue
    set sources [list [list [expr {$kind eq "root" ? "port" : "gate"}] $source]]
    foreach gate [lrange $entry 4 end] {
        lappend sources [list gate $gate]
    }
    dict set joined $name $sources
    dict lappend requests $sources [[$block findInst $name] findITerm $pin]
}
dict for {sources iterms} $requests {
    join_leaves $iterms $sources
}

# Legalize the new clock gates and buffers, the flops staying where they are
legalize_new_cells
foreach choice $gate_choices {
    choose_net {*}$choice
}
puts "eco: [llength $gate_choices] pins of new clock gates joined to released nets"

# Stitch the new flops of each clock net into the chain of the nearest
# released scan flop on the same clock, ahead of that flop, so that no chain
# mixes the two clocks
source [file join [file dirname [info script]] clock_root.tcl]
set stitched {}
foreach inst $new_flops {
    dict lappend stitched [[$inst findITerm CLK] getNet] $inst
}
set released_flops {}
set flop_roots {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [dict exists $released [$inst getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
        lappend released_flops $inst
        dict set flop_roots $inst [clock_root [$inst findITerm CLK]]
    }
}
set chain_links 0
dict for {clock_net members} $stitched {
    set order {}
    foreach inst $members {
        lassign [center $inst] x y
        lappend order [list $x $y $inst]
    }
    set members [lmap entry [lsort -integer -index 0 $order] {lindex $entry 2}]
    set last [lindex $members end]
    set root [clock_root [$last findITerm CLK]]
    set best NULL
    foreach inst $released_flops {
        if {[string match *stage1* [$inst getName]]} continue
        if {[dict get $flop_roots $inst] ne $root} continue
        set cost [distance [center $last] [center $inst]]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} {
        error "eco: no released scan flop on $root for [$last getName]"
    }
    set previous [[$best findITerm SCD] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    free_pin [$best findITerm SCD]
    join_pin [$best findITerm SCD] $previous
    incr chain_links
    puts "eco: [llength $members] new flops ahead of [$best getName] in its chain"
}

set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        lassign [dict get $released $name] x y
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            incr moved
        }
    } else {
        incr added
    }
}
puts "eco: $added cells added, $moved released cells moved"
if {$moved} {
    error "eco: legalization moved $moved released cells"
}

# Draw the new trunk nets as the trunk stage draws the released ones: a
# stack inside each cell and Metal4 and Metal5 between them, planned around
# the supply grid, the macros and the released trunks. The router then
# moves any released wire that the new trunks cross.
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            switch [$inst getOrient] {
                R0 {}
                MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default { error "eco: [$inst getName] has orientation [$inst getOrient]" }
            }
            lappend boxes [list [$layer getName] [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] \
                [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]]
        }
    }
    return $boxes
}
proc overlaps {box window} {
    expr {[lindex $box 0] < [lindex $window 2] && [lindex $box 2] > [lindex $window 0] &&
          [lindex $box 1] < [lindex $window 3] && [lindex $box 3] > [lindex $window 1]}
}
set eco_trunk_nets {}
foreach net $new_clock_nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend eco_trunk_nets $net
    }
}
if {[llength $eco_trunk_nets]} {
    # Window of the new trunks, with 100 um round them
    set margin [expr {100 * $dbu}]
    set window {}
    foreach net $eco_trunk_nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            if {![llength $window]} {
                set window $corners
            } else {
                set window [list [expr {min([lindex $window 0], [lindex $corners 0])}] [expr {min([lindex $window 1], [lindex $corners 1])}] \
                    [expr {max([lindex $window 2], [lindex $corners 2])}] [expr {max([lindex $window 3], [lindex $corners 3])}]]
            }
        }
    }
    set routing_layers {Metal2 Metal3 Metal4 Metal5}
    set plan_input $level_dir/eco_trunks.in
    set channel [open $plan_input w]
    set die [$block getDieArea]
    puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    puts $channel "dbu $dbu"

    # Write the supply grid and the released trunks in the window
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    set trunk_names [lmap net $eco_trunk_nets {$net getName}]
    foreach net [$block getNets] {
        if {[$net getName] in $trunk_names} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {![overlaps $box $window]} continue
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer in $routing_layers} {
                        puts $channel "obstacle $layer [join $box]"
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
        $itr begin $wire
        while {[$itr next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![overlaps $box $window]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $routing_layers} {
                    puts $channel "obstacle $layer [join $box]"
                }
            }
        }
    }

    # Write the released trunks' fences, which the router sees as blockages
    set fences [open $trunk_plan]
    while {[gets $fences line] >= 0} {
        if {[lindex $line 0] eq "fence"} {
            puts $channel "obstacle [lrange $line 1 end]"
        }
    }
    close $fences

    # Write the macros, ports and blockages
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
                set box [$inst getBBox]
                puts $channel "block [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
            }
        }
        foreach iterm [$inst getITerms] {
            foreach pin_shape [pin_boxes $iterm] {
                if {[lindex $pin_shape 0] in $routing_layers} {
                    puts $channel "obstacle $pin_shape"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in $routing_layers} {
                    puts $channel "obstacle $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
            puts $channel "obstacle [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }

    # Write the new trunk nets' pins with their cells' outlines
    foreach net $eco_trunk_nets {
        puts $channel "net [$net getName]"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
            puts $channel "pin cell [$inst getName] [[$iterm getMTerm] getName] $direction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            foreach pin_shape [pin_boxes $iterm] {
                puts $channel "shape $pin_shape"
            }
            $inst setPlacementStatus LOCKED
            set_dont_touch [$inst getName]
        }
    }
    close $channel

    # Plan them, and hold them with the released trunks from here on
    set eco_plan $level_dir/eco_trunks.plan
    exec $::env(PYTHON_EXE) [file join [file dirname [info script]] trunk_plan.py] $plan_input $eco_plan >@ stdout 2>@ stderr
    set merged $level_dir/trunks.plan
    set released_plan [split [string trimright [read [set channel [open $trunk_plan]]]] "\n"]
    close $channel
    set new_plan [split [string trimright [read [set channel [open $eco_plan]]]] "\n"]
    close $channel
    set cut [lsearch -exact $released_plan fences]
    set new_cut [lsearch -exact $new_plan fences]
    if {$cut < 0 || $new_cut < 0} {
        error "eco: a trunk plan has no fences line"
    }
    set channel [open $merged w]
    puts $channel [join [concat [lrange $released_plan 0 [expr {$cut - 1}]] [lrange $new_plan 0 [expr {$new_cut - 1}]] \
        [list fences] [lrange $released_plan [expr {$cut + 1}] end] [lrange $new_plan [expr {$new_cut + 1}] end]] "\n"]
    close $channel
    set trunk_plan $merged
    puts "eco: [llength $eco_trunk_nets] new trunk nets planned"
}

# Route again every net whose pins changed
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} continue
    if {[dict exists $trunk_nets $name]} {
        error "eco: trunk net $name was touched"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental

# Route with the trunks held as special wiring, as the route stage does
proc route_around_trunks {} {
    global trunk_plan level_dir route_options
    draw_trunks $trunk_plan special
    hold_trunk_spacing $trunk_plan
    detailed_route -output_drc $level_dir/eco_drc.rpt {*}$route_options
    hold_trunk_spacing
    draw_trunks $trunk_plan signal
}
set trunk_nets [draw_trunks $trunk_plan signal]
set trunk_length [wire_length $trunk_nets]
route_around_trunks
if {[wire_length $trunk_nets] != $trunk_length} {
    error "eco: the trunks differ from the plan"
}
time_extracted routed
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $level_dir/eco_routed_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $level_dir/eco_routed_setup.rpt

# Repair timing and limits on the extracted layout. Released cells keep
# their places and sizes, so only buffers are added, and the new clock nets
# are left as built.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        set_dont_touch [$inst getName]
    }
}
foreach net $new_clock_nets {
    $net setDoNotTouch 1
}
source $::env(ROUTED_REPAIR)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        unset_dont_touch $name
        $inst setPlacementStatus [lindex [dict get $released $name] 2]
    }
}
foreach net $new_clock_nets {
    $net setDoNotTouch 0
}

# Route once more, since extraction drops the router's patches
route_around_trunks
if {[wire_length $trunk_nets] != $trunk_length} {
    error "eco: the trunks differ from the plan"
}
set antennas [check_antennas -report_file $level_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Count what changed against the released layout
set moved 0
set added 0
set removed 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[string match FILLER* $name]} continue
    if {[dict exists $released $name]} {
        lassign [dict get $released $name] x y
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            incr moved
        }
    } else {
        incr added
    }
}
dict for {name entry} $released {
    if {![dict exists $present $name] && ![string match FILLER* $name]} {
        incr removed
    }
}
puts "eco: $added cells added, $moved moved, $removed removed, fill cells aside"

write_db $level_dir/route.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# Time the extracted layout at both corners
extract_parasitics {*}$extract_options
write_spef $level_dir/route.spef
read_spef $level_dir/route.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $level_dir/eco_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack -digits 3 > $level_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/eco_drv.rpt
puts [format "eco: setup %.3f ns at slow, hold %.3f ns at fast, hold %.3f ns at slow" \
    [scene_slack slow max] [scene_slack fast min] [scene_slack slow min]]
