# Tarpon-SF-SP top level, the derivative with single-port FIFO memories: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                     # twice the top's own estimate of 12,000, as for the Tarpon-SF part

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.3                # crossings settle within one compute period

# Power: the full-rate workload run, whole, in the functional mode at the typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Ports, by interface and mode
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "seg_*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput, from the workload run
[[goal]]
figure = "bench_candidates_per_cycle"
min = 4.0

# Outline: the Tarpon-SF part's 3,252.96 x 1,629.18 um, so that either part fits the same place
[[goal]]
figure = "die_area_um2"
max = 5300000

# Power at the full-rate workload: the block's budget, as for the Tarpon-SF part
[[goal]]
figure = "power_mw"
max = 75.0

# The power window spans the whole workload run
[[goal]]
figure = "power_window_share"
value = "workload_ns / (bench_cycles * period_ns)"
min = 0.95
