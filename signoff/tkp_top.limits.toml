# tkp_top: limits from the Spurwing-TKP specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

# 2% at 1.25 times the peak draw is 1.6% at the workload's power, shared as 1.0% top and 0.6% slice
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "trg_*"
modes = ["func"]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 20

# the readout link's budget holds its ready input too
[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 50

# Outline fixed at RTL freeze: 7,629.92 um by 1,488.36 um, about 5.1:1
[[goal]]
figure = "die_area_um2"
max = 11356200
