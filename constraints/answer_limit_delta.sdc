# Answer time limit difference

# Core clock, as at the top
create_clock -name clk_core -period 7.35
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]

# Register outputs arrive early and the released next-state nets late. The
# next state of bit 1 is the latest, 3.5 ns after the clock at the slow
# corner in release 1.2, and reaches every output, so its budget is tighter
# than the estimate needs, to keep it to two gates before the wires between
# islands.
set_input_delay 0.8 -clock clk_core [get_ports {state[*] count[*]}]
set_input_delay 3.6 -clock clk_core [get_ports {state_next_2 kind_next_* data_next_* count_next[*]}]
set_input_delay 5.2 -clock clk_core [get_ports state_next_1]

# Leave time for the wires between islands and the registers' setup
set_output_delay 1.5 -clock clk_core [all_outputs]
