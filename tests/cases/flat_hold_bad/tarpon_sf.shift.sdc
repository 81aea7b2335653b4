# Tarpon-SF top, scan shift mode with an early scan enable

source constraints/tarpon_sf.shift.sdc

# Scan enable
# Its earliest change comes 0.155 ns before the clock reference instead of at it, so every hold that scan_en
# starts loses 0.155 ns.
set_input_delay {*}$clk_outside -min -0.155 [get_ports scan_en]
