kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = "pix*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "dif*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0, 16]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0, 16]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_beamlet_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_row_latency_cycles"
max = 17

# OUTLINE
# Fixed at RTL freeze: the 2:1 L at 53% utilization, as a bounding box.
[[goal]]
figure = "die_area_um2"
max = 5735480
