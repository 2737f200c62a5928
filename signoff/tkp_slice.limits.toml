# tkp_slice: limits from the Spurwing-TKP specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

# 2% at 1.25 times the peak draw is 1.6% at the workload's power, shared as 1.0% top and 0.6% slice
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_tracklet_latency_cycles"
max = 34

# Outline fixed at RTL freeze: 1,632.48 um by 1,368.36 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 2233900
