# Flat timing of the top and its partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set report_dir $::env(FLAT_DIR)
set sdc_dir [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# Cells and SRAMs of the corner, no partition view
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}

# Link the top flat with the partition's own netlist
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design phasemeter
set partitions [get_cells u_quadrant*]
puts "flat: $mode $corner, grade role $::env(SIGNOFF_ROLE), [llength $partitions] partitions, [llength [get_cells *]] top cells"

# Constraints of the top behind the clock tree
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_dir/phasemeter.$mode.sdc]
# Fail on a constraint that names nothing. With no LEF read the grade's
# trunk rule finds no layers, which is expected here.
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|matches nothing|no match}]
set unmatched [lsearch -all -inline -not -regexp $unmatched {skipping NDR}]
if {[llength $unmatched]} {
    error "flat: [llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]

# Parasitics of each level, the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}
puts "flat: parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_PARTITION_SPEF)"

# Keep the constraints as the timer holds them, for the derates and uncertainty
write_sdc $report_dir/${mode}_${corner}_$::env(SIGNOFF_ROLE).sdc

# Slack of the paths through a partition pin
set boundary [get_pins -of_objects $partitions]
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set stem $report_dir/${mode}_${corner}_$check
    report_checks -through $boundary -path_delay $side -sort_by_slack -group_path_count 1 -digits 3 -no_line_splits > $stem.worst.rpt
    report_checks -through $boundary -path_delay $side -format end -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -digits 3 -no_line_splits > $stem.failing.rpt
    report_checks -through $boundary -path_delay $side -group_path_count 5 -sort_by_slack -digits 3 > $stem.rpt
    tee -variable design_text [list report_worst_slack -$side -digits 3]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $design_text] -> design_worst]} {
        error "flat: no design slack read for $check"
    }
    puts "flat-result: $mode $corner $check $design_worst"
}
