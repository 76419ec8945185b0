# Design loading

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Corners of the session. Placement and the views load one, the slow one
# but for the partition's timing views. A stage that repairs hold sets
# stage_corners to {slow fast} before it sources this file.
if {[info exists stage_corners]} {
    set corners $stage_corners
} elseif {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
} else {
    set corners slow
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# Cell, SRAM and partition views of each corner
foreach view_corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view_corner]
    set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view_corner]
    read_liberty {*}$scope $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty {*}$scope $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
    }
    if {$level eq "phasemeter"} {
        read_liberty {*}$scope $::env(QUADRANT_VIEW_DIR)/quadrant_$view_corner.lib
    }
}

# Netlist for the first stage, the previous checkpoint after it
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    # Take the technology and cell LEFs that sign-off reads. The kit's own
    # technology LEF has a TopVia1 generate rule that the platform's lacks, and
    # a DEF whose grid uses it cannot be read back there.
    set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    foreach macro $::env(SRAM_MACROS) {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    if {$level eq "phasemeter"} {
        read_lef $::env(QUADRANT_VIEW_LEF)
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $level
} else {
    read_db $::env(STAGE_INPUT)
}

# Fail on a constraint that names nothing. Behind a clock tree the port
# budgets count from the registers' mean arrival, so the stage sets
# ::clock_tree_built before this.
set sdc_file [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : $::env(SDC_FUNC)}]
tee -variable sdc_log [list read_sdc $sdc_file]
set unmatched [regexp -all -line {not found|matches nothing|no match} $sdc_log]
if {$unmatched} {
    error "$unmatched constraints in $sdc_file match nothing"
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Wire values of the platform
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Worst slack of one corner in ns, setup (max) or hold (min)
proc scene_slack {scene side} {
    expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e9}
}
