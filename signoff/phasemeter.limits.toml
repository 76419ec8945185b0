# Phasemeter top level

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the top's own planned 14,000 cells
cells = 28000

[timing]
max_slew_ns = 1.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.22]

# scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# west ADC inputs
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# east lock-error output
[[timing.port]]
name = ["lock_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

# east link, 10 ns in and out of the 25 ns link period
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# top's share of the 2.5% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# lock-error stream, one word for each 68 MS/s sample
[[goal]]
figure = "bench_lock_rate_msps"
min = 68.0

# west pins to east pins
[[goal]]
figure = "bench_lock_latency_cycles"
max = 11

# outline at RTL freeze, 2914.08 x 1459.08 um (2:1), band at 52%
[[goal]]
figure = "die_area_um2"
max = 4251876
