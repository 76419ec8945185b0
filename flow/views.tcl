# Partition abstract and timing view

# The views are written from the routed partition with extracted wires.
# Each corner runs in its own session, since a session with several corners
# gives every view the slow clock-to-output and hides hold misses at the top.

set level_dir $::env(LEVEL_DIR)
set view_dir $level_dir/views
file mkdir $view_dir

# Drop the port drivers, which write_timing_model would count into every arc
set source_channel [open $::env(SDC_FUNC)]
set sdc_text [read $source_channel]
close $source_channel
set view_sdc $view_dir/quadrant.view.sdc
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

# Extract the routed wires at this corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $view_dir/quadrant_$corner.spef
read_spef $view_dir/quadrant_$corner.spef

# Leave derates to the top, which applies OCV and the grade to the view's arcs
unset_timing_derate

write_timing_model -library_name quadrant_$corner $view_dir/quadrant_$corner.lib
report_clock_latency -digits 3
puts "views: $corner written"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/quadrant.lef
}
