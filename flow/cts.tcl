# Clock tree

# Hold binds at the fast corner, so both corners stay loaded through repair.
# The grade's late cell derate then reaches the fast corner too, which only
# lengthens the capture clock of its hold checks.
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Build the tree at the slow corner. The library's fanout limit of 8 binds
# the clock nets too, and the skew bound keeps the builder from spending
# skew on data paths.
# Price the clock wires as the level's routed extraction gave them, where
# it sets values (release 2.0's top). There the drawn double-width trunks
# carry about 1.5 times the capacitance that Metal4 and Metal5 are estimated
# with, and the leaves 0.87 times, so that a tree balanced on the plain
# estimate spread its routed arrivals over 0.25 to 0.3 ns.
if {[info exists ::env(CTS_CLOCK_WIRES)] && $::env(CTS_CLOCK_WIRES) ne ""} {
    lassign $::env(CTS_CLOCK_WIRES) trunk_resistance trunk_capacitance leaf_resistance leaf_capacitance
    foreach layer {Metal4 Metal5} {
        set_layer_rc -layer $layer -resistance $trunk_resistance -capacitance $trunk_capacitance
    }
    set_wire_rc -clock -resistance $leaf_resistance -capacitance $leaf_capacitance
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# Give the trunk nets the double-width, double-spacing rule. A trunk net
# reaches no clock pin of a register, clock gate or SRAM (CLK, A_CLK), so
# the branch to a partition's clk_core is a trunk and continues inside it.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on clock_trunk"

# Buffer scan_en and scan_mode, which the functional mode holds constant.
# The timer checks no limit on a constant net, but sign-off does, so the
# case analysis is lifted for this repair and comes back with the SDC.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -case_ports -slew_margin 20
detailed_placement

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup at slow, then hold at both corners. The SRAMs' address pins
# need about 0.85 ns of hold at slow, and the margin covers the change from
# estimated to extracted wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack at both corners
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $level_dir/cts_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack -digits 3 > $level_dir/cts_hold.rpt
report_checks -path_delay min -scene slow -to [get_pins -hierarchical */A_ADDR*] -group_path_count 4 -digits 3 > $level_dir/cts_sram_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/cts_drv.rpt
puts [format "cts: setup %.3f ns at slow, hold %.3f ns at fast, hold %.3f ns at slow" \
    [scene_slack slow max] [scene_slack fast min] [scene_slack slow min]]

write_db $level_dir/cts.odb
