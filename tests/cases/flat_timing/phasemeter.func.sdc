# Phasemeter functional mode with 2 ns of setup uncertainty on the core clock

source constraints/phasemeter.func.sdc

# Raise the setup uncertainty past the slack across the boundary
set_clock_uncertainty -setup 2.0 [get_clocks clk_core]
