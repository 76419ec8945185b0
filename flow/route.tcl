# Routing

set ::clock_tree_built 1
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set final_dir $level_dir/final
file mkdir $final_dir
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Keep other nets at the trunk rule's spacing from the trunks
source [file join [file dirname [info script]] trunk_wiring.tcl]
set trunk_plan $level_dir/trunks.plan
puts "route: [hold_trunk_spacing $trunk_plan] blockages beside the trunks"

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

# Repair antennas on the global routes. The placement is checked once the
# trunks are signal wiring again, since their stacks cover the cells' pins.
repair_antennas sg13g2_antennanp -ratio_margin 10

# Route on the level's layers, Metal1 for pin access
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $level_dir/route_drc.rpt {*}$route_options

# Turn the trunks into signal wiring under the trunk rule for the repair,
# so that its extraction sees them
hold_trunk_spacing
set trunk_nets [draw_trunks $trunk_plan signal]
set trunk_length [wire_length $trunk_nets]
puts [format "route: %d trunk nets as signal wiring, %.1f um" [llength $trunk_nets] [expr {$trunk_length / double($dbu)}]]

# Repair hold on extracted wires. The routed clock reaches the SRAMs later
# than the tree's estimate, which took up to 0.1 ns of the hold margin into
# their data and address pins at fast.
set extract_options [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]

# Balance the clock sinks on extracted wires before the hold repair, where
# the level sets a window (release 2.0). A round that moves nothing ends it.
if {[info exists ::env(CLOCK_BALANCE_WINDOW)] && $::env(CLOCK_BALANCE_WINDOW) ne ""} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    for {set round 1} {$round <= 3} {incr round} {
        extract_parasitics {*}$extract_options
        write_spef $level_dir/balance.spef
        read_spef $level_dir/balance.spef
        global_route -start_incremental
        set balanced [balance_clock_sinks $::env(CLOCK_BALANCE_WINDOW) $::env(CLOCK_BALANCE_REACH)]
        foreach name $balanced {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        if {![llength $balanced]} break
        detailed_route -output_drc $level_dir/route_drc.rpt {*}$route_options
    }
    file delete $level_dir/balance.spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

source $::env(ROUTED_REPAIR)

# Route once more, since extraction drops the router's patches. The repair's
# routing may have moved the trunks, so they go back as drawn and are held
# as special wiring meanwhile.
set moved [expr {[wire_length $trunk_nets] != $trunk_length}]
draw_trunks $trunk_plan special
hold_trunk_spacing $trunk_plan
detailed_route -output_drc $level_dir/route_drc.rpt {*}$route_options
hold_trunk_spacing
draw_trunks $trunk_plan signal
if {[wire_length $trunk_nets] != $trunk_length} {
    error "route: the trunks differ from the plan"
}
puts "route: trunks back as drawn[expr {$moved ? ", after the repair had moved some" : ""}]"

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
extract_parasitics {*}$extract_options
write_spef $level_dir/route.spef
read_spef $level_dir/route.spef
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
