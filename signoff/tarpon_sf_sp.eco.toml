# Tarpon-SF-SP top level after a metal-only ECO rehearsal
# Every section but the files, the frozen table, the hand-off views, the unread bus bits and the change's own
# crossing is the base's (signoff/tarpon_sf_sp.toml), because the change reconnects spare cells on the same die
# and leaves the function as it is.
include = "signoff/tarpon_sf_sp.limits.toml"
design = "designs/tarpon_sf_sp.json"
patience = 3                      # a die of 5.3 mm2 with four hardened tiles and twelve memories

[vars]
base = "build/tarpon_sf_sp"       # the top that the ECO starts from
eco = "build/eco/tarpon_sf_sp"    # the ECO's build folder of make eco-gds PART=sp
tile = "build/tarpon_tile"        # the signed-off tile

[files]
synth = "$base/synth/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Only wires, vias and metal fill may change: every cell, filler, decap and diode stays where it stood
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO reconnects spare cells on the base layers of the signed-off release"

# Density rules of the kit, with the metal fill that the flow adds
[decks]
density = true

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tarpon_sf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarpon_sf.shift.sdc"]

# Ports that the specification leaves to the design
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Unused bus bits
# The rehearsal's control bit reads ahb_hwdata[16], so that bit is no longer listed.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ like NONSEQ, and no register of the release is wider than 16 bits"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Tile partition
[[macro]]
name = "tarpon_tile"
lef = "$tile/views/tarpon_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/tarpon_tile_slow.lib", typical = "$tile/views/tarpon_tile_typ.lib", fast = "$tile/views/tarpon_tile_fast.lib" }

# The rehearsal writes no hand-off views of its own, so its configuration has no rebuilt views
# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted and stitched after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset, asserted asynchronously and released through tarpon_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n steady while the chains shift"

# Fabric to compute handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*u_config_link.request_q", "*u_hist_link.request_q"]
reason = "configuration and histogram requests, each held until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["*u_config_link.holding_config_q", "*u_config_link.holding_load_q", "*u_config_link.holding_tag_q",
        "*u_hist_link.command_clear_q", "*u_hist_link.command_bin_q"]
reason = "held while the request is up, and taken by the compute side only after the synchronized request has arrived"

# Compute to fabric handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*u_config_link.ack_q", "*u_config_link.pull_q", "*u_config_link.valid_q", "*u_config_link.landed_tag_q",
        "*u_hist_link.ack_q", "u_control.compute_up_q"]
reason = "acknowledges, pull requests, the configured flag, the tag of the last landed transfer and the end of a compute reset, all levels"

[[crossing]]
scheme = "qualified"
from = ["u_hist*.rsp_data_q"]
reason = "histogram count held in each lane's answer register from its capture until the next command, which the fabric side issues only after it has seen the synchronized acknowledge and taken the count"

# Lane mask into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.mask_q"]
reason = "each lane's mask bit, a static level written over the bus, enters clk through its own two-flop synchronizer on the compute reset"

# Control bit of the rehearsal into clk
# The change list maps the new hclk register bit (bit_flop) onto this spare flop.
[[crossing]]
scheme = "synchroniser"
from = ["spare_g27_hclk_flop0"]
reason = "the rehearsal's control bit, a static level written over the bus, enters clk through the two spare flops of its synchronizer on the compute reset"

# Supply feed points
# In the chip the block's TopMetal1 and TopMetal2 straps run on into the chip's grid, which joins them where
# they meet the die's edge. The points stand at both ends of every strap, on all four edges.
# Feed points: both ends of every TopMetal1 and TopMetal2 strap, 1.5 um in from the die's edge
# Written by scripts/power_sources.py from build/tarpon_sf_sp/final.def
[power]
sources.VDD = [
  ["TopMetal1", 29.805, 1.5], ["TopMetal1", 29.805, 1627.68], ["TopMetal1", 77.265, 1.5], ["TopMetal1", 77.265, 1627.68], ["TopMetal1", 124.725, 1.5],
  ["TopMetal1", 124.725, 1627.68], ["TopMetal1", 172.185, 1.5], ["TopMetal1", 172.185, 1627.68], ["TopMetal1", 219.645, 1.5], ["TopMetal1", 219.645, 1627.68],
  ["TopMetal1", 267.105, 1.5], ["TopMetal1", 267.105, 1627.68], ["TopMetal1", 314.565, 1.5], ["TopMetal1", 314.565, 1627.68], ["TopMetal1", 362.025, 1.5],
  ["TopMetal1", 362.025, 1627.68], ["TopMetal1", 409.485, 1.5], ["TopMetal1", 409.485, 1627.68], ["TopMetal1", 456.945, 1.5], ["TopMetal1", 456.945, 1627.68],
  ["TopMetal1", 504.405, 1.5], ["TopMetal1", 504.405, 1627.68], ["TopMetal1", 551.865, 1.5], ["TopMetal1", 551.865, 1627.68], ["TopMetal1", 599.325, 1.5],
  ["TopMetal1", 599.325, 1627.68], ["TopMetal1", 646.785, 1.5], ["TopMetal1", 646.785, 1627.68], ["TopMetal1", 694.245, 1.5], ["TopMetal1", 694.245, 1627.68],
  ["TopMetal1", 741.705, 1.5], ["TopMetal1", 741.705, 1627.68], ["TopMetal1", 789.165, 1.5], ["TopMetal1", 789.165, 1627.68], ["TopMetal1", 836.625, 1.5],
  ["TopMetal1", 836.625, 1627.68], ["TopMetal1", 884.085, 1.5], ["TopMetal1", 884.085, 1627.68], ["TopMetal1", 931.545, 1.5], ["TopMetal1", 931.545, 1627.68],
  ["TopMetal1", 979.005, 1.5], ["TopMetal1", 979.005, 1627.68], ["TopMetal1", 1026.46, 1.5], ["TopMetal1", 1026.46, 1627.68], ["TopMetal1", 1073.92, 1.5],
  ["TopMetal1", 1073.92, 1627.68], ["TopMetal1", 1121.38, 1.5], ["TopMetal1", 1121.38, 1627.68], ["TopMetal1", 1168.85, 1.5], ["TopMetal1", 1168.85, 1627.68],
  ["TopMetal1", 1216.31, 1.5], ["TopMetal1", 1216.31, 1627.68], ["TopMetal1", 1263.77, 1.5], ["TopMetal1", 1263.77, 1627.68], ["TopMetal1", 1311.22, 1.5],
  ["TopMetal1", 1311.22, 1627.68], ["TopMetal1", 1358.68, 1.5], ["TopMetal1", 1358.68, 1627.68], ["TopMetal1", 1406.14, 1.5], ["TopMetal1", 1406.14, 1627.68],
  ["TopMetal1", 1453.61, 1.5], ["TopMetal1", 1453.61, 1627.68], ["TopMetal1", 1501.07, 1.5], ["TopMetal1", 1501.07, 1627.68], ["TopMetal1", 1548.53, 1.5],
  ["TopMetal1", 1548.53, 1627.68], ["TopMetal1", 1595.98, 1.5], ["TopMetal1", 1595.98, 1627.68], ["TopMetal1", 1643.44, 1.5], ["TopMetal1", 1643.44, 1627.68],
  ["TopMetal1", 1690.9, 1.5], ["TopMetal1", 1690.9, 1627.68], ["TopMetal1", 1738.37, 1.5], ["TopMetal1", 1738.37, 1627.68], ["TopMetal1", 1785.83, 1.5],
  ["TopMetal1", 1785.83, 1627.68], ["TopMetal1", 1833.29, 1.5], ["TopMetal1", 1833.29, 1627.68], ["TopMetal1", 1880.74, 1.5], ["TopMetal1", 1880.74, 1627.68],
  ["TopMetal1", 1928.2, 1.5], ["TopMetal1", 1928.2, 1627.68], ["TopMetal1", 1975.66, 1.5], ["TopMetal1", 1975.66, 1627.68], ["TopMetal1", 2023.12, 1.5],
  ["TopMetal1", 2023.12, 1627.68], ["TopMetal1", 2070.59, 1.5], ["TopMetal1", 2070.59, 1627.68], ["TopMetal1", 2118.05, 1.5], ["TopMetal1", 2118.05, 1627.68],
  ["TopMetal1", 2165.51, 1.5], ["TopMetal1", 2165.51, 1627.68], ["TopMetal1", 2212.97, 1.5], ["TopMetal1", 2212.97, 1627.68], ["TopMetal1", 2260.43, 1.5],
  ["TopMetal1", 2260.43, 1627.68], ["TopMetal1", 2307.89, 1.5], ["TopMetal1", 2307.89, 1627.68], ["TopMetal1", 2355.34, 1.5], ["TopMetal1", 2355.34, 1627.68],
  ["TopMetal1", 2402.8, 1.5], ["TopMetal1", 2402.8, 1627.68], ["TopMetal1", 2450.26, 1.5], ["TopMetal1", 2450.26, 1627.68], ["TopMetal1", 2497.72, 1.5],
  ["TopMetal1", 2497.72, 1627.68], ["TopMetal1", 2545.18, 1.5], ["TopMetal1", 2545.18, 1627.68], ["TopMetal1", 2592.64, 1.5], ["TopMetal1", 2592.64, 1627.68],
  ["TopMetal1", 2640.11, 1.5], ["TopMetal1", 2640.11, 1627.68], ["TopMetal1", 2687.57, 1.5], ["TopMetal1", 2687.57, 1627.68], ["TopMetal1", 2735.03, 1.5],
  ["TopMetal1", 2735.03, 1627.68], ["TopMetal1", 2782.49, 1.5], ["TopMetal1", 2782.49, 1627.68], ["TopMetal1", 2829.95, 1.5], ["TopMetal1", 2829.95, 1627.68],
  ["TopMetal1", 2877.41, 1.5], ["TopMetal1", 2877.41, 1627.68], ["TopMetal1", 2924.86, 1.5], ["TopMetal1", 2924.86, 1627.68], ["TopMetal1", 2972.32, 1.5],
  ["TopMetal1", 2972.32, 1627.68], ["TopMetal1", 3019.78, 1.5], ["TopMetal1", 3019.78, 1627.68], ["TopMetal1", 3067.24, 1.5], ["TopMetal1", 3067.24, 1627.68],
  ["TopMetal1", 3114.7, 1.5], ["TopMetal1", 3114.7, 1627.68], ["TopMetal1", 3162.16, 1.5], ["TopMetal1", 3162.16, 1627.68], ["TopMetal1", 3209.62, 1.5],
  ["TopMetal1", 3209.62, 1627.68], ["TopMetal2", 1.5, 33.54], ["TopMetal2", 1.5, 83.54], ["TopMetal2", 1.5, 133.54], ["TopMetal2", 1.5, 183.54],
  ["TopMetal2", 1.5, 233.54], ["TopMetal2", 1.5, 283.54], ["TopMetal2", 1.5, 333.54], ["TopMetal2", 1.5, 383.54], ["TopMetal2", 1.5, 433.54],
  ["TopMetal2", 1.5, 483.54], ["TopMetal2", 1.5, 533.54], ["TopMetal2", 1.5, 583.54], ["TopMetal2", 1.5, 633.54], ["TopMetal2", 1.5, 683.54],
  ["TopMetal2", 1.5, 733.54], ["TopMetal2", 1.5, 783.54], ["TopMetal2", 1.5, 833.54], ["TopMetal2", 1.5, 883.54], ["TopMetal2", 1.5, 933.54],
  ["TopMetal2", 1.5, 983.54], ["TopMetal2", 1.5, 1033.54], ["TopMetal2", 1.5, 1083.54], ["TopMetal2", 1.5, 1133.54], ["TopMetal2", 1.5, 1183.54],
  ["TopMetal2", 1.5, 1233.54], ["TopMetal2", 1.5, 1283.54], ["TopMetal2", 1.5, 1333.54], ["TopMetal2", 1.5, 1383.54], ["TopMetal2", 1.5, 1433.54],
  ["TopMetal2", 1.5, 1483.54], ["TopMetal2", 1.5, 1533.54], ["TopMetal2", 1.5, 1583.54], ["TopMetal2", 3251.46, 33.54], ["TopMetal2", 3251.46, 83.54],
  ["TopMetal2", 3251.46, 133.54], ["TopMetal2", 3251.46, 183.54], ["TopMetal2", 3251.46, 233.54], ["TopMetal2", 3251.46, 283.54], ["TopMetal2", 3251.46, 333.54],
  ["TopMetal2", 3251.46, 383.54], ["TopMetal2", 3251.46, 433.54], ["TopMetal2", 3251.46, 483.54], ["TopMetal2", 3251.46, 533.54], ["TopMetal2", 3251.46, 583.54],
  ["TopMetal2", 3251.46, 633.54], ["TopMetal2", 3251.46, 683.54], ["TopMetal2", 3251.46, 733.54], ["TopMetal2", 3251.46, 783.54], ["TopMetal2", 3251.46, 833.54],
  ["TopMetal2", 3251.46, 883.54], ["TopMetal2", 3251.46, 933.54], ["TopMetal2", 3251.46, 983.54], ["TopMetal2", 3251.46, 1033.54], ["TopMetal2", 3251.46, 1083.54],
  ["TopMetal2", 3251.46, 1133.54], ["TopMetal2", 3251.46, 1183.54], ["TopMetal2", 3251.46, 1233.54], ["TopMetal2", 3251.46, 1283.54], ["TopMetal2", 3251.46, 1333.54],
  ["TopMetal2", 3251.46, 1383.54], ["TopMetal2", 3251.46, 1433.54], ["TopMetal2", 3251.46, 1483.54], ["TopMetal2", 3251.46, 1533.54], ["TopMetal2", 3251.46, 1583.54],
]
sources.VSS = [
  ["TopMetal1", 6.075, 1.5], ["TopMetal1", 6.075, 1627.68], ["TopMetal1", 53.535, 1.5], ["TopMetal1", 53.535, 1627.68], ["TopMetal1", 100.995, 1.5],
  ["TopMetal1", 100.995, 1627.68], ["TopMetal1", 148.455, 1.5], ["TopMetal1", 148.455, 1627.68], ["TopMetal1", 195.915, 1.5], ["TopMetal1", 195.915, 1627.68],
  ["TopMetal1", 243.375, 1.5], ["TopMetal1", 243.375, 1627.68], ["TopMetal1", 290.835, 1.5], ["TopMetal1", 290.835, 1627.68], ["TopMetal1", 338.295, 1.5],
  ["TopMetal1", 338.295, 1627.68], ["TopMetal1", 385.755, 1.5], ["TopMetal1", 385.755, 1627.68], ["TopMetal1", 433.215, 1.5], ["TopMetal1", 433.215, 1627.68],
  ["TopMetal1", 480.675, 1.5], ["TopMetal1", 480.675, 1627.68], ["TopMetal1", 528.135, 1.5], ["TopMetal1", 528.135, 1627.68], ["TopMetal1", 575.595, 1.5],
  ["TopMetal1", 575.595, 1627.68], ["TopMetal1", 623.055, 1.5], ["TopMetal1", 623.055, 1627.68], ["TopMetal1", 670.515, 1.5], ["TopMetal1", 670.515, 1627.68],
  ["TopMetal1", 717.975, 1.5], ["TopMetal1", 717.975, 1627.68], ["TopMetal1", 765.435, 1.5], ["TopMetal1", 765.435, 1627.68], ["TopMetal1", 812.895, 1.5],
  ["TopMetal1", 812.895, 1627.68], ["TopMetal1", 860.355, 1.5], ["TopMetal1", 860.355, 1627.68], ["TopMetal1", 907.815, 1.5], ["TopMetal1", 907.815, 1627.68],
  ["TopMetal1", 955.275, 1.5], ["TopMetal1", 955.275, 1627.68], ["TopMetal1", 1002.74, 1.5], ["TopMetal1", 1002.74, 1627.68], ["TopMetal1", 1050.19, 1.5],
  ["TopMetal1", 1050.19, 1627.68], ["TopMetal1", 1097.65, 1.5], ["TopMetal1", 1097.65, 1627.68], ["TopMetal1", 1145.12, 1.5], ["TopMetal1", 1145.12, 1627.68],
  ["TopMetal1", 1192.58, 1.5], ["TopMetal1", 1192.58, 1627.68], ["TopMetal1", 1240.04, 1.5], ["TopMetal1", 1240.04, 1627.68], ["TopMetal1", 1287.49, 1.5],
  ["TopMetal1", 1287.49, 1627.68], ["TopMetal1", 1334.95, 1.5], ["TopMetal1", 1334.95, 1627.68], ["TopMetal1", 1382.41, 1.5], ["TopMetal1", 1382.41, 1627.68],
  ["TopMetal1", 1429.88, 1.5], ["TopMetal1", 1429.88, 1627.68], ["TopMetal1", 1477.34, 1.5], ["TopMetal1", 1477.34, 1627.68], ["TopMetal1", 1524.8, 1.5],
  ["TopMetal1", 1524.8, 1627.68], ["TopMetal1", 1572.26, 1.5], ["TopMetal1", 1572.26, 1627.68], ["TopMetal1", 1619.71, 1.5], ["TopMetal1", 1619.71, 1627.68],
  ["TopMetal1", 1667.17, 1.5], ["TopMetal1", 1667.17, 1627.68], ["TopMetal1", 1714.63, 1.5], ["TopMetal1", 1714.63, 1627.68], ["TopMetal1", 1762.1, 1.5],
  ["TopMetal1", 1762.1, 1627.68], ["TopMetal1", 1809.56, 1.5], ["TopMetal1", 1809.56, 1627.68], ["TopMetal1", 1857.02, 1.5], ["TopMetal1", 1857.02, 1627.68],
  ["TopMetal1", 1904.47, 1.5], ["TopMetal1", 1904.47, 1627.68], ["TopMetal1", 1951.93, 1.5], ["TopMetal1", 1951.93, 1627.68], ["TopMetal1", 1999.39, 1.5],
  ["TopMetal1", 1999.39, 1627.68], ["TopMetal1", 2046.86, 1.5], ["TopMetal1", 2046.86, 1627.68], ["TopMetal1", 2094.32, 1.5], ["TopMetal1", 2094.32, 1627.68],
  ["TopMetal1", 2141.78, 1.5], ["TopMetal1", 2141.78, 1627.68], ["TopMetal1", 2189.24, 1.5], ["TopMetal1", 2189.24, 1627.68], ["TopMetal1", 2236.7, 1.5],
  ["TopMetal1", 2236.7, 1627.68], ["TopMetal1", 2284.16, 1.5], ["TopMetal1", 2284.16, 1627.68], ["TopMetal1", 2331.61, 1.5], ["TopMetal1", 2331.61, 1627.68],
  ["TopMetal1", 2379.07, 1.5], ["TopMetal1", 2379.07, 1627.68], ["TopMetal1", 2426.53, 1.5], ["TopMetal1", 2426.53, 1627.68], ["TopMetal1", 2473.99, 1.5],
  ["TopMetal1", 2473.99, 1627.68], ["TopMetal1", 2521.45, 1.5], ["TopMetal1", 2521.45, 1627.68], ["TopMetal1", 2568.91, 1.5], ["TopMetal1", 2568.91, 1627.68],
  ["TopMetal1", 2616.38, 1.5], ["TopMetal1", 2616.38, 1627.68], ["TopMetal1", 2663.84, 1.5], ["TopMetal1", 2663.84, 1627.68], ["TopMetal1", 2711.3, 1.5],
  ["TopMetal1", 2711.3, 1627.68], ["TopMetal1", 2758.76, 1.5], ["TopMetal1", 2758.76, 1627.68], ["TopMetal1", 2806.22, 1.5], ["TopMetal1", 2806.22, 1627.68],
  ["TopMetal1", 2853.68, 1.5], ["TopMetal1", 2853.68, 1627.68], ["TopMetal1", 2901.14, 1.5], ["TopMetal1", 2901.14, 1627.68], ["TopMetal1", 2948.59, 1.5],
  ["TopMetal1", 2948.59, 1627.68], ["TopMetal1", 2996.05, 1.5], ["TopMetal1", 2996.05, 1627.68], ["TopMetal1", 3043.51, 1.5], ["TopMetal1", 3043.51, 1627.68],
  ["TopMetal1", 3090.97, 1.5], ["TopMetal1", 3090.97, 1627.68], ["TopMetal1", 3138.43, 1.5], ["TopMetal1", 3138.43, 1627.68], ["TopMetal1", 3185.89, 1.5],
  ["TopMetal1", 3185.89, 1627.68], ["TopMetal1", 3233.36, 1.5], ["TopMetal1", 3233.36, 1627.68], ["TopMetal2", 1.5, 8.54], ["TopMetal2", 1.5, 58.54],
  ["TopMetal2", 1.5, 108.54], ["TopMetal2", 1.5, 158.54], ["TopMetal2", 1.5, 208.54], ["TopMetal2", 1.5, 258.54], ["TopMetal2", 1.5, 308.54],
  ["TopMetal2", 1.5, 358.54], ["TopMetal2", 1.5, 408.54], ["TopMetal2", 1.5, 458.54], ["TopMetal2", 1.5, 508.54], ["TopMetal2", 1.5, 558.54],
  ["TopMetal2", 1.5, 608.54], ["TopMetal2", 1.5, 658.54], ["TopMetal2", 1.5, 708.54], ["TopMetal2", 1.5, 758.54], ["TopMetal2", 1.5, 808.54],
  ["TopMetal2", 1.5, 858.54], ["TopMetal2", 1.5, 908.54], ["TopMetal2", 1.5, 958.54], ["TopMetal2", 1.5, 1008.54], ["TopMetal2", 1.5, 1058.54],
  ["TopMetal2", 1.5, 1108.54], ["TopMetal2", 1.5, 1158.54], ["TopMetal2", 1.5, 1208.54], ["TopMetal2", 1.5, 1258.54], ["TopMetal2", 1.5, 1308.54],
  ["TopMetal2", 1.5, 1358.54], ["TopMetal2", 1.5, 1408.54], ["TopMetal2", 1.5, 1458.54], ["TopMetal2", 1.5, 1508.54], ["TopMetal2", 1.5, 1558.54],
  ["TopMetal2", 1.5, 1608.54], ["TopMetal2", 3251.46, 8.54], ["TopMetal2", 3251.46, 58.54], ["TopMetal2", 3251.46, 108.54], ["TopMetal2", 3251.46, 158.54],
  ["TopMetal2", 3251.46, 208.54], ["TopMetal2", 3251.46, 258.54], ["TopMetal2", 3251.46, 308.54], ["TopMetal2", 3251.46, 358.54], ["TopMetal2", 3251.46, 408.54],
  ["TopMetal2", 3251.46, 458.54], ["TopMetal2", 3251.46, 508.54], ["TopMetal2", 3251.46, 558.54], ["TopMetal2", 3251.46, 608.54], ["TopMetal2", 3251.46, 658.54],
  ["TopMetal2", 3251.46, 708.54], ["TopMetal2", 3251.46, 758.54], ["TopMetal2", 3251.46, 808.54], ["TopMetal2", 3251.46, 858.54], ["TopMetal2", 3251.46, 908.54],
  ["TopMetal2", 3251.46, 958.54], ["TopMetal2", 3251.46, 1008.54], ["TopMetal2", 3251.46, 1058.54], ["TopMetal2", 3251.46, 1108.54], ["TopMetal2", 3251.46, 1158.54],
  ["TopMetal2", 3251.46, 1208.54], ["TopMetal2", 3251.46, 1258.54], ["TopMetal2", 3251.46, 1308.54], ["TopMetal2", 3251.46, 1358.54], ["TopMetal2", 3251.46, 1408.54],
  ["TopMetal2", 3251.46, 1458.54], ["TopMetal2", 3251.46, 1508.54], ["TopMetal2", 3251.46, 1558.54], ["TopMetal2", 3251.46, 1608.54],
]
# End of feed points

# Coverage exclusions
[[coverage.exclude]]
module = "tarpon_fifo"
text = ["end else if (feed_open) begin", "end else if (buffer_pop) begin", "feed_data_q <= buffer_head_q ? buffer1_data_q : buffer0_data_q;"]
reason = "a configured tile takes a candidate every cycle, so the feed register never holds and the output buffer never fills"

[[coverage.exclude]]
module = "tarpon_hist_increment"
text = ["assign result = sum[32] ? {32{1'b1}} : sum[31:0];"]
reason = "a count reaches 2^32 - 1 only after 2^32 updates, so the saturation is proved on the increment in tests/proofs instead"

[[coverage.exclude]]
module = "tarpon_ahb_slave"
text = ["default: begin", "default: ;"]
reason = "the state register holds only the named states, and a staging write is only ever taken for offsets 0x00 to 0x14 or for the mask at 0x38, which the staging case ignores"
