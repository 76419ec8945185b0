# Quadrant partition, scan shift mode

# Shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Hold the chains in shift: every scan flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Set scan mode as the tester does. The reset bypass is in the top, which
# drives rst_n straight from its reset pin in shift.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Functional ports keep their functional budgets
set partition_inputs [get_ports {rst_n sample slot sample_valid readout_strobe ratio_code cfg_write cfg_read cfg_addr cfg_wdata}]
set_input_delay {*}$core_edge -max 3.5 $partition_inputs
set_input_delay {*}$core_edge -min 0.1 $partition_inputs
set partition_outputs [get_ports {error beat_valid beat_run phase readout_data readout_valid cfg_done cfg_error status}]
set_output_delay {*}$core_edge -max 3.5 $partition_outputs
set_output_delay {*}$core_edge -min 0.0 $partition_outputs

# Chain ends, passed through the top's scan ports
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
