# Quadrant partition

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the partition's planned 17,000 cells
cells = 34000

[timing]
max_slew_ns = 1.0

# functional clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.22]

# scan shift clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# top-level drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# partition's share of the 2.5% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# each loop takes one sample every two cycles
[[goal]]
figure = "bench_loop_rate_msps"
min = 68.0

# phase loop closes within five samples
[[goal]]
figure = "bench_loop_latency_cycles"
max = 10

# outline at RTL freeze, 696.96 x 945.00 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 658628
