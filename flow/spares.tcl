# Spare-cell islands

set ::clock_tree_built 1
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set final_dir $level_dir/final
file mkdir $final_dir
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal4-Metal5
source [file join [file dirname [info script]] trunk_wiring.tcl]
set trunk_plan $::env(TRUNK_PLAN)
set extract_options [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1]
set db [ord::get_db]

# Slack of the released layout on the flow's extraction
extract_parasitics {*}$extract_options
write_spef $level_dir/released.spef
read_spef $level_dir/released.spef
puts [format "spares: released, setup %.3f ns at slow, hold %.3f ns at fast" \
    [scene_slack slow max] [scene_slack fast min]]

# Note every released cell: place, orientation, master
set released {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} continue
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Take the fill out of the rows
remove_fillers

# Make the islands' cells at the plan's sites, locked, and the tie nets
proc microns {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}
proc make_islands {plan} {
    global db block
    set spares {}
    set tie_nets {}
    set channel [open $plan]
    while {[gets $channel line] >= 0} {
        set words [split [string trim $line]]
        switch [lindex $words 0] {
            cell {
                lassign $words - name master_name x y orient
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "spares: no master $master_name"
                }
                if {[$block findInst $name] ne "NULL"} {
                    error "spares: $name exists already"
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
                $inst setLocation [microns $x] [microns $y]
                $inst setPlacementStatus LOCKED
                lappend spares $inst
            }
            tie {
                set net_name [lindex $words 1]
                set driver [$block findInst [lindex $words 2]]
                if {$driver eq "NULL"} {
                    error "spares: tie $net_name has no driver [lindex $words 2]"
                }
                set net [odb::dbNet_create $block $net_name]
                [$driver findITerm [lindex $words 3]] connect $net
                foreach {load pin} [lrange $words 4 end] {
                    set inst [$block findInst $load]
                    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                        error "spares: tie $net_name names $load/$pin, which is not made"
                    }
                    [$inst findITerm $pin] connect $net
                }
                lappend tie_nets $net
            }
        }
    }
    close $channel
    if {![llength $spares]} {
        error "spares: the plan has no cells"
    }
    list $spares $tie_nets
}

# The plan, the cells and the tie routing, in rounds: where the router
# leaves a tie net with a fault, that net's group of cells is placed again
# near its island, its old place kept free, and the other groups stay
set plan_command [list $::env(PYTHON_EXE) [file join [file dirname [info script]] spare_plan.py] \
    $level $::env(RELEASE_DEF) $trunk_plan $::env(SPARE_PLAN) {*}$::env(SPARE_LEFS)]
set avoid_file $level_dir/spare_avoid.txt
close [open $avoid_file w]
set ::env(SPARE_AVOID) $avoid_file
unset -nocomplain ::env(SPARE_PREVIOUS) ::env(SPARE_FAILED)
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
    exec {*}$plan_command > $level_dir/spare_plan_$round.log 2>@1
    puts "spares: round $round, [exec grep {islands of} $level_dir/spare_plan_$round.log]"
    lassign [make_islands $::env(SPARE_PLAN)] spares tie_nets

    # Every spare input is on a tie net
    set open_inputs 0
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                puts "spares: open input [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_inputs
            }
        }
    }
    if {$open_inputs} {
        error "spares: $open_inputs spare inputs are not tied"
    }
    global_connect
    puts "spares: [llength $spares] cells and [llength $tie_nets] tie nets made"
    check_placement -verbose

    # Route the tie nets alone. The router moves other nets' wires to make
    # room, so a session of its own reads the patched layout, holds every
    # other net's wiring as special wiring, routes the tie nets and writes
    # them out, and this session reads their wiring back.
    set patched_def $level_dir/patched.def
    write_def $patched_def
    set tie_file $level_dir/tie_nets.txt
    set channel [open $tie_file w]
    foreach net $tie_nets {
        puts $channel [$net getName]
    }
    close $channel
    set scratch_log $level_dir/spare_route_$round.log
    if {[catch {exec env SPARE_DEF=$patched_def SPARE_TIE_NETS=$tie_file SPARE_OUTPUT=$level_dir/tie_routes.def \
            {*}$::env(PNR_RUN) [file join [file dirname [info script]] spare_route.tcl] > $scratch_log 2>@1} message]} {
        error "spares: routing the tie nets failed: $message (see $scratch_log)"
    }

    # Tie nets that the router left with a fault
    set faulty {}
    set channel [open $level_dir/tie_routes_drc.rpt]
    while {[gets $channel line] >= 0} {
        foreach name [regexp -all -inline {spare_i[0-9]+_tie_[0-9]+} $line] {
            dict set faulty $name 1
        }
    }
    close $channel
    puts "spares: round $round, [dict size $faulty] tie nets with router faults"
    if {![dict size $faulty]} {
        break
    }
    if {$round == $rounds} {
        error "spares: [dict size $faulty] tie nets still have router faults after $rounds rounds"
    }
    # Keep each faulty group's place free, and place those groups again
    file copy -force $::env(SPARE_PLAN) $level_dir/spares_round_$round.plan
    set ::env(SPARE_PREVIOUS) $level_dir/spares_round_$round.plan
    set ::env(SPARE_FAILED) $level_dir/spares_failed_$round.txt
    set channel [open $::env(SPARE_FAILED) w]
    puts $channel [join [dict keys $faulty] \n]
    close $channel
    set channel [open $avoid_file a]
    foreach name [dict keys $faulty] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            puts $channel [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    close $channel
    foreach net $tie_nets {
        odb::dbNet_destroy $net
    }
    foreach inst $spares {
        odb::dbInst_destroy $inst
    }
}
foreach inst $spares {
    set_dont_touch [$inst getName]
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

exec $::env(PYTHON_EXE) [file join [file dirname [info script]] tie_routes.py] $level_dir/tie_routes.def $tie_file $level_dir/tie_wiring.tcl
source $level_dir/tie_wiring.tcl
set unrouted 0
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        puts "spares: tie net [$net getName] has no wiring"
        incr unrouted
    }
}
if {$unrouted} {
    error "spares: $unrouted tie nets are not routed"
}
set antennas [check_antennas -report_file $level_dir/spares_antenna.rpt]
puts "spares: $antennas antenna violations"

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Count what changed against the released layout
set moved 0
set resized 0
set added 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    dict set present $name 1
    if {[dict exists $released $name]} {
        lassign [dict get $released $name] x y orient master
        if {[list {*}[$inst getLocation]] ne [list $x $y] || [$inst getOrient] ne $orient} {
            incr moved
            puts "spares: [$inst getName] moved"
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
    } else {
        incr added
    }
}
set removed 0
dict for {name entry} $released {
    if {![dict exists $present $name]} {
        incr removed
    }
}
puts "spares: $added cells added, $moved moved, $resized resized, $removed removed, fill cells aside"
if {$moved || $resized || $removed} {
    error "spares: released cells changed"
}
if {$added != [llength $spares]} {
    error "spares: $added cells added, the plan has [llength $spares]"
}

write_db $level_dir/route.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# Time the extracted layout at both corners
extract_parasitics {*}$extract_options
write_spef $level_dir/route.spef
read_spef $level_dir/route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $level_dir/spares_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack -digits 3 > $level_dir/spares_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/spares_drv.rpt
puts [format "spares: setup %.3f ns at slow, hold %.3f ns at fast, hold %.3f ns at slow" \
    [scene_slack slow max] [scene_slack fast min] [scene_slack slow min]]
