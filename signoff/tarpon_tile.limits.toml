# Tarpon-SF tile partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                     # twice the tile's estimate of 16,000

[limits]
ir_drop_pct = 1.0                 # the tile's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"       # TopMetal1 and TopMetal2 belong to the top's grid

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
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline, fixed at RTL freeze: 729.60 x 544.32 um
[[goal]]
figure = "die_area_um2"
max = 397200

# The power window spans the whole workload run
[[goal]]
figure = "power_window_share"
value = "workload_ns / (bench_cycles * period_ns)"
min = 0.95
