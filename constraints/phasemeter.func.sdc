# Phasemeter top level, functional mode

# Core clock
create_clock -name clk_core -period 7.35 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Link clock
create_clock -name clk_link -period 25.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.22 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

# Keep the reset bypass off outside scan, so that both resets are released
# through their synchronizers.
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
set link_edge [at_mean_arrival clk_link]

# West ADC inputs
set_input_delay {*}$core_edge -max 3.3 [get_ports {adc_ch0 adc_ch1 adc_ch2 adc_ch3 adc_frame}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {adc_ch0 adc_ch1 adc_ch2 adc_ch3 adc_frame}]

# East lock-error outputs
set_output_delay {*}$core_edge -max 3.7 [get_ports {lock_error lock_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {lock_error lock_valid}]

# East link, 10 ns in and out of the link period
set_input_delay {*}$link_edge -max 10.0 [get_ports {link_rx_data link_rx_valid link_tx_ready}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {link_rx_data link_rx_valid link_tx_ready}]
set_output_delay {*}$link_edge -max 10.0 [get_ports {link_rx_ready link_tx_data link_tx_valid}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {link_rx_ready link_tx_data link_tx_valid}]

# West scan ports. The tester reads the chains only in shift, where they
# have the ADC and lock-error budgets, so here they get 1 ns outside and the
# partitions' chain ends most of the period to cross the die. Bit 3 carries
# the top's link chain and counts from the link clock.
set core_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_scan_in [get_ports [lmap bit $core_chains { string cat scan_in\[$bit\] }]]
set core_scan_out [get_ports [lmap bit $core_chains { string cat scan_out\[$bit\] }]]
set_input_delay {*}$core_edge -max 1.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 1.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$link_edge -max 1.0 [get_ports {scan_in[3]}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$link_edge -max 1.0 [get_ports {scan_out[3]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[3]}]

# Asynchronous resets
# Bound each reset pin to one period of its own clock. With the bypass off,
# the pin reaches no register but the two flops of its synchronizer.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_core_n]
# Drop removal on the release. Only the first flop can go metastable, as
# designed, because the second loads the first one's cleared 0 on that edge.
set_false_path -hold -from [get_ports rst_core_n]
# Link reset, bounded to one link period
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_link_n]
# Drop removal on the release. Only the first flop can go metastable, as
# designed, because the second loads the first one's cleared 0 on that edge.
set_false_path -hold -from [get_ports rst_link_n]

# Clock domain crossings
# Link FIFO pointers cross in Gray code through two-flop synchronizers.
# Bound every core-to-link path to one core period so that pointer bits
# arrive within one capture edge of each other.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# The same bound from link to core, for the receive pointers and FIFO words.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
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
