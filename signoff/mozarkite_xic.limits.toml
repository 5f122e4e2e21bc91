# mozarkite-xic block limits, from the block implementation specification

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 instances planned; the ceiling is twice that
cells = 62000

[limits]
# 2% at 1.25 times the power-virus power, measured here at the virus power itself
ir_drop_pct = 1.6

[routing]
# signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 belongs to the chip
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
# 1,872 clocks a line, 1,536 lines, 40 frames/s need 115.016 MHz
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 8.69

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# port budgets in functional mode
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["st_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# test pins on the test clock, in both modes
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# in scan shift every other port is timed on the test clock like the test pins
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# neighbouring block's mid-size output buffer and a short chip route
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: one pixel per clock, sustained over every active line
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# latency: two line periods of 1,872 clocks plus 32 clocks
[[goal]]
figure = "bench_latency_clocks"
max = 3776

# outline at RTL freeze: 53% utilization, 1.5:1 with the long side north
# (die 2,800.98 x 1,867.32 um)
[[goal]]
figure = "die_area_um2"
max = 5231000
