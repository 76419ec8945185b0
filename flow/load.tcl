# Design loading

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# One corner's views, the slow one but for the partition's timing views
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
if {$level eq "phasemeter"} {
    read_liberty $::env(QUADRANT_VIEW_LIB)
}

# Netlist for the first stage, the previous checkpoint after it
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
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

# Fail on a constraint that names nothing
set sdc_file [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : $::env(SDC_FUNC)}]
tee -variable sdc_log [list read_sdc $sdc_file]
set unmatched [regexp -all -line {not found|matches nothing|no match} $sdc_log]
if {$unmatched} {
    error "$unmatched constraints in $sdc_file match nothing"
}

# Wire values of the platform
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
