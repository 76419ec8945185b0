# Metal-only change

set ::clock_tree_built 1
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set final_dir $level_dir/final
file mkdir $final_dir
set extract_options [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]

# Note every cell, fill included: place, orientation, master
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set released_nets [llength [$block getNets]]

# Apply the plan's connections, and note every net that gains or loses a pin
set changed {}
set made {}
set used {}
set channel [open $::env(METAL_PLAN)]
while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        use {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} {
                error "metal: no spare [lindex $words 1]"
            }
            $inst setDoNotTouch 0
            lappend used $inst
        }
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal: net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set made $name 1
        }
        connect {
            lassign $words - inst_name pin net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "metal: no pin $inst_name/$pin"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "metal: no net $net_name for $inst_name/$pin"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            $net setDoNotTouch 0
            $iterm connect $net
            dict set changed $net_name 1
        }
    }
}
close $channel
puts "metal: [llength $used] spares used, [dict size $made] nets made, [dict size $changed] nets changed"

# Unrouted and single-pin nets after the change
set route_nets {}
set open_nets 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend route_nets $name
    } else {
        puts "metal: $name has one pin left, and stays unrouted"
        incr open_nets
    }
}

# Route the changed nets in a session that holds every other net's wiring,
# on the change's own layers
set patched_def $level_dir/patched.def
write_def $patched_def
set channel [open $level_dir/changed_nets.txt w]
puts $channel [join [dict keys $changed] \n]
close $channel
set net_file $level_dir/route_nets.txt
set channel [open $net_file w]
puts $channel [join $route_nets \n]
close $channel
set route_log $level_dir/metal_route.log
if {[catch {exec env SPARE_DEF=$patched_def SPARE_TIE_NETS=$net_file SPARE_OUTPUT=$level_dir/metal_routes.def \
        SIGNAL_LAYERS=$::env(METAL_LAYERS) \
        {*}$::env(PNR_RUN) [file join [file dirname [info script]] spare_route.tcl] > $route_log 2>@1} message]} {
    error "metal: routing the changed nets failed: $message (see $route_log)"
}
set channel [open $level_dir/metal_routes_drc.rpt]
set faults [regexp -all -line {violation type} [read $channel]]
close $channel
puts "metal: [llength $route_nets] nets routed, $faults router faults"

# Name the used spares at each fault, for the plan's next round to avoid
if {$faults} {
    set channel [open $level_dir/metal_routes_drc.rpt]
    set report [read $channel]
    close $channel
    set faulty {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        foreach inst $used {
            set box [$inst getBBox]
            if {[$box xMin] / double($dbu) - 1.0 <= $x1 && [$box xMax] / double($dbu) + 1.0 >= $x0 &&
                [$box yMin] / double($dbu) - 1.0 <= $y1 && [$box yMax] / double($dbu) + 1.0 >= $y0} {
                dict set faulty [$inst getName] 1
            }
        }
    }
    set channel [open $level_dir/metal_faulty.txt w]
    puts $channel [join [dict keys $faulty] \n]
    close $channel
    error "metal: the router left $faults faults at [join [dict keys $faulty] {, }]"
}
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] tie_routes.py] $level_dir/metal_routes.def $net_file $level_dir/metal_wiring.tcl
source $level_dir/metal_wiring.tcl
foreach name $route_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "metal: $name has no wiring"
    }
}
set antennas [check_antennas -report_file $level_dir/metal_antenna.rpt]
puts "metal: $antennas antenna violations"

# Count what changed against the released layout
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $released $name]} {
        error "metal: $name is a new cell"
    }
    lassign [dict get $released $name] x y orient master
    if {[list {*}[$inst getLocation]] ne [list $x $y] || [$inst getOrient] ne $orient} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set removed [expr {[dict size $released] - [dict size $present]}]
puts "metal: 0 cells added, $moved moved, $resized resized, $removed removed, fill included"
if {$moved || $resized || $removed} {
    error "metal: released cells changed"
}

write_db $level_dir/route.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# Time the extracted layout at both corners
extract_parasitics {*}$extract_options
write_spef $level_dir/route.spef
read_spef $level_dir/route.spef
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $level_dir/metal_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack -digits 3 > $level_dir/metal_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/metal_drv.rpt

# Paths through the used spares at both corners
set through [get_pins -of_objects [get_cells [lmap inst $used {$inst getName}]] -filter "direction == output"]
report_checks -path_delay max -scene slow -through $through -group_path_count 5 -fields {slew cap} -digits 3 > $level_dir/metal_spares_setup.rpt
report_checks -path_delay min -scene fast -through $through -group_path_count 5 -digits 3 > $level_dir/metal_spares_hold.rpt
report_clock_skew -clock clk_core -digits 3 > $level_dir/metal_skew.rpt
puts [format "metal: setup %.3f ns at slow, hold %.3f ns at fast, hold %.3f ns at slow" \
    [scene_slack slow max] [scene_slack fast min] [scene_slack slow min]]
