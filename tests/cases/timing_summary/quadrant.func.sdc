# Quadrant functional mode with 2 ns of setup uncertainty, and no shift mode

source constraints/quadrant.func.sdc

# Raise the setup uncertainty past the routed slack
set_clock_uncertainty -setup 2.0 [get_clocks clk_core]
