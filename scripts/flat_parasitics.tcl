# Netlist and parasitics of one level for flat timing

set output_dir $::env(FLAT_DIR)
set ::clock_tree_built [expr {[file rootname [file tail $::env(STAGE_INPUT)]] ne "place"}]
source flow/load.tcl

# Write the netlist of the database
write_verilog $output_dir/$level.v

# Extract a routed database, estimate a placed one
if {[file rootname [file tail $::env(STAGE_INPUT)]] eq "route"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $output_dir/$level.spef
    puts "flat-parasitics: $level extracted from $::env(STAGE_INPUT)"
} else {
    estimate_parasitics -placement -spef_file $output_dir/$level.spef
    puts "flat-parasitics: $level estimated from $::env(STAGE_INPUT)"
}
