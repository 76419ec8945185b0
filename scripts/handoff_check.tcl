# Plain timing of one level's hand-off

set level $::env(CHECK_LEVEL)
set handoff_dir $::env(CHECK_HANDOFF_DIR)
set report_dir $::env(CHECK_REPORT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the cells, SRAMs and partition views of each corner
foreach {corner cell_suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libraries($corner) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach macro $::env(CHECK_SRAMS) {
        lappend libraries($corner) $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
    }
    foreach view $::env(CHECK_VIEWS) {
        lappend libraries($corner) ${view}_$corner.lib
    }
    foreach library $libraries($corner) {
        read_liberty $library
    }
}

# Link the hand-off netlist
read_verilog $handoff_dir/$level.v
link_design $level

# Read the parasitics of each corner once
foreach corner {slow fast} {
    read_spef -name ${corner}_wires $handoff_dir/${level}_$corner.spef
}

# Pair each mode, with and without the end-of-life derate, with a corner as
# the summary does. Create each mode empty and its scenes before its SDC is
# read, because the timer drops a port load that was read before its scene.
set empty_sdc $report_dir/empty.sdc
close [open $empty_sdc w]
set scenes {}
foreach mode {func shift} {
    foreach {name role corners} [list ${mode}_aged slow {slow} $mode fast {slow fast}] {
        read_sdc -mode $name $empty_sdc
        foreach corner $corners {
            define_scene ${name}_$corner -mode $name -liberty $libraries($corner) -spef ${corner}_wires
        }
        set ::env(SIGNOFF_ROLE) $role
        puts "check: $name reads $handoff_dir/$level.$mode.sdc under grade role $role"
        read_sdc -mode $name $handoff_dir/$level.$mode.sdc
    }
    lappend scenes $mode ${mode}_aged_slow slow setup $mode ${mode}_slow slow hold
    lappend scenes $mode ${mode}_fast fast setup $mode ${mode}_fast fast hold
}

# Write the same reports as the summary
foreach {mode scene corner check} $scenes {
    set side [dict get {setup max hold min} $check]
    set stem $report_dir/${mode}_${corner}_$check
    puts "check: $mode $corner $check in scene $scene"
    report_checks -scenes $scene -path_delay $side -sort_by_slack -group_path_count 1 -digits 3 -no_line_splits > $stem.worst.rpt
    report_checks -scenes $scene -path_delay $side -format end -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -digits 3 -no_line_splits > $stem.failing.rpt
}
puts "check: done"
