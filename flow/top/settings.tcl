# Top layout settings

# Macros
set top(fifo_memory) RM_IHPSG13_2P_512x32_c2_bm_bist
set top(histogram_memory) RM_IHPSG13_2P_256x32_c2_bm_bist
set top(tile) tarpon_tile
set top(lanes) 4

# Columns, west to east
# The west strip holds the AHB slave, the control and the clock entry, and the east strip the segment
# output registers. Tiles stand in one row with channels of at most 30 um between them.
set top(west_strip) 160.0
set top(tile_channel) 30.0
set top(east_strip) 80.0
set top(margin_x) 4.80

# Bands, south to north
# The south band holds the histogram logic, the segment registers and the clock spine. The feed strip
# holds the feed registers just north of each tile, the FIFO band the SRAMs' read and write registers,
# and the north strip the candidate input registers.
set top(margin_y) 3.78
set top(south_band) 113.40
set top(feed_strip) 30.24
set top(fifo_band) 68.04
set top(north_strip) 30.24

# Outline
# The outline is about twice as wide as tall. Where the stack of bands is lower than that, the rows it
# lacks go to the south band, which holds most of the top's logic, and the FIFO band in these shares.
set top(aspect) 2.0
set top(height_shares) {south_band 0.75 fifo_band 0.25}

# Keep-outs
set top(macro_halo_x) 4.80
set top(macro_halo_y) 3.78
set top(tile_pin_keepout) 7.56

# Pins
set top(pin_layer_horizontal) {Metal3 Metal5}
set top(pin_layer_vertical) {Metal2 Metal4}
set top(lane_pin_span) 140.0
set top(corner_pins) {clk rst_n}
set top(west_pins) {hclk hresetn ahb_* scan_en test_mode scan_in[*] scan_out[*]}

# Routing layers
set top(min_layer) Metal2
set top(max_layer) Metal5

# Power grid
set top(rail_width) 0.44
set top(top_metal1_width) 3.00
set top(top_metal1_pitch) 50.00
set top(top_metal2_width) 3.00
set top(top_metal2_pitch) 50.00
set top(memory_metal5_width) 2.20
set top(memory_metal5_pitch) 14.00
set top(memory_metal5_offset) 2.00

# Scan
# Chains 0 to 15 pass straight through the tiles. The top's compute flops fill chains 16 to 22 and its
# fabric flops chain 23.
set top(scan_enable) scan_en
set top(scan_in) scan_in
set top(scan_out) scan_out
set top(scan_chains) {clk {16 17 18 19 20 21 22} hclk {23}}
set top(scan_band) 30.24
set top(scan_not_last) {*sync_stage1_q*}

# Placement
set top(place_density) 0.50
