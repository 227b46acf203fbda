kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the top level

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# functional clocks
[[timing.clock]]
name = ["pix_clk"]
modes = ["func*"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func*"]
period_ns = 16.94
uncertainty_ns = [0.05, 0.25]

# pixel stream, base revision
# optional, because the ECO revision's configuration has no mode func
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
optional = true

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 3.8]
optional = true

# configuration port
[[timing.port]]
name = ["s_axi_*"]
modes = ["func*"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# throughput
[[goal]]
figure = "bench_pixels_per_cycle"
min = 3.0

# outline, fixed at RTL freeze: 53% starting utilization, 5:1
[[goal]]
figure = "die_area_um2"
max = 4133080.0
