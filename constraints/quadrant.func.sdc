# Quadrant partition, functional mode

# Core clock
create_clock -name clk_core -period 7.35 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Keep the reset bypass off outside scan, so that the reset reaches the
# registers only through the top's synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan off in functional operation. The enable is static while the
# core runs, and shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Inputs from the top's distribution and configuration registers
set partition_inputs [get_ports {sample slot sample_valid readout_strobe ratio_code cfg_write cfg_read cfg_addr cfg_wdata}]
set_input_delay {*}$core_edge -max 3.5 $partition_inputs
set_input_delay {*}$core_edge -min 0.1 $partition_inputs

# Reset from the top's synchronizer. One flop feeds all four partitions
# across the die, and its release reaches a partition's pin up to 4.9 ns
# after the registers' clock, so the partition's own reset tree gets what
# is left of the period.
set_input_delay {*}$core_edge -max 5.0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.1 [get_ports rst_n]

# Outputs to the top's collection and readout registers
set partition_outputs [get_ports {error beat_valid beat_run phase readout_data readout_valid cfg_done cfg_error status}]
set_output_delay {*}$core_edge -max 3.5 $partition_outputs
set_output_delay {*}$core_edge -min 0.0 $partition_outputs

# Chain ends, which pass through the top
set_input_delay {*}$core_edge -max 3.5 [get_ports scan_in]
set_input_delay {*}$core_edge -min 0.1 [get_ports scan_in]
set_output_delay {*}$core_edge -max 3.5 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Library fanout limit
set_max_fanout 8 [current_design]

# Grade
source [file join [file dirname [info script]] grade.tcl]
