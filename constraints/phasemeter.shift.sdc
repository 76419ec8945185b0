# Phasemeter top level, scan shift mode

# Shift clocks, both driven by the tester at the same rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.22 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

# Hold the chains in shift: every scan flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Bypass the reset synchronizers so that the reset pins reach every flop.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set link_edge [at_mean_arrival clk_link]

# Functional ports keep their functional budgets
set_input_delay {*}$core_edge -max 3.3 [get_ports {adc_ch0 adc_ch1 adc_ch2 adc_ch3 adc_frame}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {adc_ch0 adc_ch1 adc_ch2 adc_ch3 adc_frame}]
set_output_delay {*}$core_edge -max 3.7 [get_ports {lock_error lock_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {lock_error lock_valid}]
set_input_delay {*}$link_edge -max 10.0 [get_ports {link_rx_data link_rx_valid link_tx_ready}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {link_rx_data link_rx_valid link_tx_ready}]
set_output_delay {*}$link_edge -max 10.0 [get_ports {link_rx_ready link_tx_data link_tx_valid}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {link_rx_ready link_tx_data link_tx_valid}]

# Chain ends on the west edge. Bit 3 carries the top's link chain and
# counts from the link clock.
set core_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_scan_in [get_ports [lmap bit $core_chains { string cat scan_in\[$bit\] }]]
set core_scan_out [get_ports [lmap bit $core_chains { string cat scan_out\[$bit\] }]]
set_input_delay {*}$core_edge -max 3.3 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 3.7 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$link_edge -max 3.3 [get_ports {scan_in[3]}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$link_edge -max 3.7 [get_ports {scan_out[3]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[3]}]

# Asynchronous resets
# The bypass takes both reset pins to every register's clear. The tester
# holds them high while the shift clocks run and moves them only with both
# clocks stopped, a shift period or more from any clock edge, so each pin is
# bounded to that period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
# Drop removal, because by the tester's rule no clock edge comes within a
# shift period of a reset edge.
set_false_path -hold -from [get_ports rst_core_n]
# Link reset, bounded to one shift period likewise
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_link_n]
# Drop removal, because by the tester's rule no clock edge comes within a
# shift period of a reset edge.
set_false_path -hold -from [get_ports rst_link_n]

# Clock domain crossings
# Chains never mix the domains, so only capture paths cross, through the
# link FIFOs' synchronizers. Bound them to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# The same bound from link to core.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation, core to link.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Unrelated clocks have no hold relation, link to core.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Library fanout limit
set_max_fanout 8 [current_design]

# Grade
source [file join [file dirname [info script]] grade.tcl]
