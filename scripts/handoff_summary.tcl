# Plain timing of the hand-off views, one mode and corner

set level $::env(LEVEL)
set mode $::env(SUMMARY_MODE)
set corner $::env(SUMMARY_CORNER)
set checks $::env(SUMMARY_CHECKS)
set report_dir $::env(SUMMARY_DIR)
set view_dir $::env(SUMMARY_VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the cells, SRAMs and partition views of the corner
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
foreach view $::env(SUMMARY_PARTITIONS) {
    read_liberty ${view}_$corner.lib
}

# Link the hand-off netlist
read_verilog $view_dir/$level.v
link_design $level

# Read the corner's parasitics
set spef $::env(SUMMARY_SPEF)
read_spef $spef
set source "SPEF [file tail $spef]"

# Read the mode's constraints, which source the grade script
set sdc $view_dir/$level.$mode.sdc
puts "summary: $level $mode $corner, grade role $::env(SIGNOFF_ROLE), $sdc"
read_sdc $sdc

# Keep the constraints as the timer holds them
write_sdc $report_dir/${mode}_${corner}_$::env(SIGNOFF_ROLE).sdc

# Report the worst path, failing endpoints and totals of each check
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set stem $report_dir/${mode}_${corner}_$check
    report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 3 -no_line_splits > $stem.worst.rpt
    report_checks -path_delay $side -format end -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -digits 3 -no_line_splits > $stem.failing.rpt
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -digits 3 > $stem.rpt
    set worst [format %.3f [worst_slack -$side]]
    set total [format %.3f [total_negative_slack -$side]]
    puts "summary-result: $mode $corner $check $worst $total {$source}"
}
puts "summary: done"
