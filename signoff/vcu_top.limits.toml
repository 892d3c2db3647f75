# Hermitcrab-VCU top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # twice the top's own estimate of 12,000

# core clock: 120 MHz in function and memory BIST, 25 MHz in scan
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# error streams from the distant DSP: 65% of the period each way
[[timing.port]]
name = "err_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 20

# precoder stream
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# APB3: 8 ns of the 20 ns period
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# JTAG and scan: 40% of the period
[[timing.port]]
name = ["jtag_*", "scan_*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port, and the functional ports in scan, at 40% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.0                  # the top's share of 1.6% (2% at 1.25 times the workload power)

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# one full report of 32,768 samples at the full rate: 16,384 cycles plus pipeline latency
[[goal]]
figure = "bench_report_cycles"
max = 16400

# the flush of all 2,048 rows, two beats each, with the precoder always ready
[[goal]]
figure = "bench_flush_cycles"
max = 4112

# outline fixed at RTL freeze: four slices in a row at 52% utilization, 3,779.52 x 1,890.00 um (2:1)
[[goal]]
figure = "die_area_um2"
max = 7143300
