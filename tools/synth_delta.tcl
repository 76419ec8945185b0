# Synthesis of a metal-only change onto the spare kinds

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Bar every cell but the spares' kinds, with the plain twin of the spare flop
set kinds $::env(SPARE_KINDS)
set barred {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {$name ni $kinds} {
        lappend barred $name
    }
}
set_dont_use $barred

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $::env(DELTA_TOP) $::env(DELTA_RTL)

read_sdc $::env(DELTA_SDC)
synthesize
report_cell_usage
write_netlist $::env(DELTA_NETLIST)
