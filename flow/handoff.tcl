# Hand-off views of one level

# Each corner runs in its own session, since a session with several corners
# gives every timing view the slow clock-to-output.
set level $::env(LEVEL)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir

# Write the SDC without port drivers, as integration gives its own. This copy
# still sources the budget helper and is only read here.
set source_channel [open $::env(SDC_FUNC)]
set sdc_text [read $source_channel]
close $source_channel
set view_sdc $work_dir/$level.view.sdc
set view_channel [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view_channel [string map [list {[file dirname [info script]]} "{[file normalize [file dirname $::env(SDC_FUNC)]]}"] $line]
    }
}
close $view_channel
set ::env(STAGE_SDC) $view_sdc

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Extract the routed wires, and time the view on the SPEF as written
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $handoff_dir/${level}_$corner.spef
read_spef $handoff_dir/${level}_$corner.spef

# Leave derates to the level above
unset_timing_derate
write_timing_model -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib
puts "handoff: $level $corner written"

# Write the abstract and both netlists once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
    write_verilog $handoff_dir/$level.v
    write_verilog -include_pwr_gnd $handoff_dir/${level}_power.v
}
