# Timing of one mode and corner

set mode $::env(SUMMARY_MODE)
set summary_corner $::env(SUMMARY_CORNER)
set checks $::env(SUMMARY_CHECKS)
set report_dir $::env(SUMMARY_DIR)
set sdc_dir [expr {[info exists ::env(SUMMARY_SDC_DIR)] ? $::env(SUMMARY_SDC_DIR) : "constraints"}]
set ::env(STAGE_SDC) $sdc_dir/$::env(LEVEL).$mode.sdc

# Load the database with the mode's constraints at one corner
set stage_corners [list $summary_corner]
set ::clock_tree_built [expr {[file rootname [file tail $::env(STAGE_INPUT)]] ne "place"}]
source flow/load.tcl
set role $::env(SIGNOFF_ROLE)
puts "summary: $level $mode $summary_corner, grade role $role, $::env(STAGE_INPUT), $::env(STAGE_SDC)"

# Parasitics: extracted SPEF where one is given, else the routed wires, else estimates
set spef [expr {[info exists ::env(SUMMARY_SPEF)] ? $::env(SUMMARY_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set source "SPEF [file tail $spef]"
} elseif {[file rootname [file tail $::env(STAGE_INPUT)]] eq "route"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $report_dir/${mode}_$summary_corner.spef
    read_spef $report_dir/${mode}_$summary_corner.spef
    set source "extracted in session"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}
puts "summary: parasitics from $source"

# Keep the constraints as the timer holds them, for the derates and uncertainty
write_sdc $report_dir/${mode}_${summary_corner}_$role.sdc

# Worst path, failing endpoints and the timer's own totals of each check
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set stem $report_dir/${mode}_${summary_corner}_$check
    report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 3 -no_line_splits > $stem.worst.rpt
    report_checks -path_delay $side -format end -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -digits 3 -no_line_splits > $stem.failing.rpt
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -digits 3 > $stem.rpt
    tee -variable worst_text [list report_worst_slack -$side -digits 3]
    tee -variable total_text [list report_tns -$side -digits 3]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $worst_text] -> worst] || ![regexp {(-?[0-9.]+)\s*$} [string trim $total_text] -> total]} {
        error "summary: no slack read for $check"
    }
    puts "summary-result: $mode $summary_corner $check $worst $total {$source}"
}
