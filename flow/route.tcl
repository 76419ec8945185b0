# Routing

set ::clock_tree_built 1
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set final_dir $level_dir/final
file mkdir $final_dir
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# The partition's abstract carries no antenna values, so a top net across
# its edge can break the rule in the GDS while the checker passes. Put a
# diode beside each partition input and beside each gate that a partition
# drives.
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
    puts "route: $diodes diodes at partition pins"
    detailed_placement
    global_connect
}

# Keep the trunk nets on Metal4 and Metal5. Only the vias into a buffer's
# own pins go below.
set trunks {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunks [$net getName]
    }
}
set_net_routing -layers Metal4-Metal5 [get_nets $trunks]
puts "route: [llength $trunks] trunk nets on Metal4 and Metal5"

# Lower the capacity of the crowded lower layers by the level's own
# adjustments. Stop where an edge has no free track. Overflow against the
# adjusted capacity alone is reported and left to detailed routing.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable global_log [list global_route -congestion_report_file $level_dir/route_congestion.rpt -verbose]
set overflow 0
set edges 0
regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $global_log -> edges overflow
puts "route: global route overflow $overflow tracks on $edges gcell edges"
if {$overflow && ![string match "*all have free tracks*" $global_log]} {
    error "route: global route leaves gcell edges without a free track"
}
estimate_parasitics -global_routing
puts [format "route: global route, setup %.3f ns at slow, hold %.3f ns at fast" [scene_slack slow max] [scene_slack fast min]]

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Route on the level's layers, Metal1 for pin access
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $level_dir/route_drc.rpt {*}$route_options

# Repair hold on extracted wires. The routed clock reaches the SRAMs later
# than the tree's estimate, which took up to 0.1 ns of the hold margin into
# their data and address pins at fast.
set extract_options [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $extract_options -route_args $route_options

# Route once more, since extraction drops the router's patches
detailed_route -output_drc $level_dir/route_drc.rpt {*}$route_options
set antennas [check_antennas -report_file $level_dir/route_antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows with plain fill cells. Decap cells break the Metal1 rule
# M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the layout ahead of any extraction
write_db $level_dir/route.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# Time the extracted layout at both corners
extract_parasitics {*}$extract_options -for_timing
report_clock_skew -digits 3
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $level_dir/route_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack -digits 3 > $level_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/route_drv.rpt
puts [format "route: setup %.3f ns at slow, hold %.3f ns at fast, hold %.3f ns at slow" \
    [scene_slack slow max] [scene_slack fast min] [scene_slack slow min]]
