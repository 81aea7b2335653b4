# ECO check case settings

# Floorplan
set tile(utilization) 0.54
set tile(width) 38.5

# Pins
set tile(north_pins) {cand_valid}
set tile(clock_pin) clk
set tile(south_pins) {clk rst_n scan_en scan_in[*] scan_out[*] seg_valid}

# Routing layers
set tile(min_layer) Metal2
set tile(max_layer) Metal5

# Scan
set tile(scan_chains) 2
set tile(scan_in) scan_in
set tile(scan_out) scan_out
set tile(scan_clock) clk

# Placement
set tile(keep_outs) {}
