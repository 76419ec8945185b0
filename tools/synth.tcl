# Synthesis of one level

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Slow corner, cells first since the first library sets the units
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# The top takes the hardened quadrant as a cell of its timing view, or as a
# black box until that view exists.
set blackboxes {}
if {$level eq "phasemeter"} {
    if {[file exists $::env(QUADRANT_VIEW_LIB)]} {
        read_liberty $::env(QUADRANT_VIEW_LIB)
        read_lef -library $::env(QUADRANT_VIEW_LEF)
    } else {
        set blackboxes [list -blackbox quadrant]
    }
}

# Registers keep their names and polarity, so that sign-off's RTL checks and
# the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$blackboxes {*}$::env(RTL_FILES)

# Constraints of the functional mode at the slow corner
set ::env(SIGNOFF_CORNER) slow
set ::env(SIGNOFF_ROLE) slow
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Keep every clock gate, the always-enabled ones too, and the reset
# synchronizers' bypass muxes, the only muxes that the RTL instantiates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *]

synthesize -stages $out_dir/synth_stages
report_results
report_cell_usage

write_netlist $out_dir/synth.v
