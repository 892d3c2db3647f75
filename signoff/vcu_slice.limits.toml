# Hermitcrab-VCU slice: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the slice estimate of 15,000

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

[limits]
ir_drop_pct = 0.6                  # the slice's share of 1.6% (2% at 1.25 times the workload power)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline fixed at RTL freeze: 912.48 x 1,205.82 um, from 52% utilization of the core less the SRAMs
[[goal]]
figure = "die_area_um2"
max = 1100300
