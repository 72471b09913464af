# Hollyhock-XMISR deep-store derivative sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the estimate of 31,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks: the first entry that matches binds
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.14                   # 140 MHz from a clock pad
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0                   # 25 MHz scan shift and capture on the core_clk pin
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]

# Ports: named entries ahead of the catch-alls
[[timing.port]]
name = ["core_clk", "apb_pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["chan_valid", "chan_pattern_end", "chan_data", "chan_xflag"]
modes = ["func"]
input_ns = [0.0, 3.6]              # the link's pipeline flops sit across the die

[[timing.port]]
name = ["chan_ready"]
modes = ["func"]
output_ns = [0.0, 3.9]             # gates the chip's shift enable
load_ff = 20

[[timing.port]]
name = ["result_pass", "result_fail", "result_done"]
modes = ["func"]
output_ns = [0.0, 2.5]             # to the adjacent safety manager

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]             # tester pins at 25 MHz
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: accepted beats per 100 clocks in the bench's workload run
[[goal]]
figure = "bench_link_rate_pct"
min = 100

# Area budget of the derivative in the chip floorplan. Its outline is derived
# at 52% starting utilization of the area left by its 17 macros, halos and the
# keep-out, and must come in under this figure.
[[goal]]
figure = "die_area_um2"
max = 4150000

# Power on the workload run at the typical corner, at 7.14 ns
[[goal]]
figure = "power_mw"
max = 105
