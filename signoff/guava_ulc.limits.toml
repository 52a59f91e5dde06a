kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 0.7

# scan shift, 100 MHz on every root
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# 390.625 MHz plus 100 ppm
[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.060]

# lane inputs from the pcs at the west edge
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.100, 1.150]

# axi4-stream to the uplink mac across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# hub symbol-time bus
[[timing.port]]
name = ["st_time*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# one combined prb every 8 core cycles
[[goal]]
figure = "bench_prb_cycles"
max = 8.0

# first combined prb within 24 core cycles of the last partner's fcs check
[[goal]]
figure = "bench_max_latency_cycles"
max = 24.0
