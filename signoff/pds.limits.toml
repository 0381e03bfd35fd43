kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

# PIXEL CLOCK
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.04, 0.2]

# APB CLOCK
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.2]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.2]

# PIXEL INPUT, receiver abuts west
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# RESULT OUTPUT, formatter east
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 3.75]
load_ff = 20

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# EVERY OTHER PORT AND MODE, scan shift included
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY, from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.9999

[[goal]]
figure = "bench_latency_cycles"
max = 4924

# OUTLINE, fixed at RTL freeze: 1.6:1 at 53% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 2695000
max = 2775000
