# Top functional mode with the clock-path slew limit lowered to 0.25 ns,
# under the routed tree's worst clock pin at the slow corner

source constraints/phasemeter.func.sdc

set_max_transition -clock_path 0.25 [all_clocks]
