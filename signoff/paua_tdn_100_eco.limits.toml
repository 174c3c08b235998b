# the specification's limits for the south-pin revision of the 100 MHz grade: the grade's locked
# limits with the package revision's tap and depth budgets
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10.0

# functional clocks, pix_clk at the 100 MHz grade
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["pix_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# sensor interface taps, later in the south-pin revision
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.1]

# depth stream, later in the south-pin revision
[[timing.port]]
name = ["depth_*"]
modes = ["func", "shift"]
output_ns = [0.0, 6.2]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained rate and latency from the testbench's workload
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

[[goal]]
figure = "bench_latency_margin_clocks"
min = 0

# outline fixed at the RTL freeze: die 4,314.24 x 2,846.34 um, about 3:2 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 12150000
max = 12280000
