# Synthesis of one module

set module $::env(MODULE)
set out_dir $::env(MODULE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Read the slow corner, cells first
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the process wires
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Keep registers by name and polarity for the paired proof, also those of
# the reference that no output reads, since an unpaired register there
# leaves its readers' compare points open
set_register_policy -also $::env(REGISTER_LIST) keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $module {*}$::env(RTL_FILES)

# Keep the clock gates that the RTL places, open ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# The proof compares function alone, so no constraints are read
synthesize -stages $out_dir/stages
report_cell_usage

write_netlist $out_dir/net.v
