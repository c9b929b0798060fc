# Hawkfish-DSC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 210000                     # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the heavier load

[routing]
top_layer = "TopMetal1"            # TopMetal2 is the chip grid
top_supply_layer = "TopMetal1"

# clocks: named entries first, the catch-all last

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.0                    # 125 MHz at the slow corner
uncertainty_ns = [0.05, 0.24]      # hold 50 ps, setup 3%

[[timing.clock]]
name = ["pixel_clk"]
modes = ["func", "mbist"]
period_ns = 11.111                 # 90 MHz, asynchronous
uncertainty_ns = [0.05, 0.3333]

[[timing.clock]]
name = ["scan_clk_*"]
modes = ["shift", "capture"]
period_ns = 40.0                   # 25 MHz, four groups 10 ns apart
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["tck"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# port budgets by interface

[[timing.port]]
name = ["link_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["pix_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_*", "test_mode", "tms", "tdi", "tdo"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]       # functional ports under the tester's timing
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["core_clk", "pixel_clk", "scan_clk_*", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput: one pixel per core cycle per slice decoder while a line is decoded

[[goal]]
figure = "bench_decode_pixels_per_kcycle"
min = 1000

# outline: within the chip's 7 mm2 allowance, sized at 62% utilization (the floorplan check)

[[goal]]
figure = "die_area_um2"
max = 7000000
