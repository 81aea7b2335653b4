# Tarpon-SF top level
include = "signoff/tarpon_sf.limits.toml"
design = "design.json"
patience = 3                      # a die of 5.3 mm2 with four hardened tiles and twelve memories

[vars]
handoff = "build/handoff"         # the hand-off folder of make handoff

[files]
synth = "build/tarpon_sf/synth/synth.v"
def = "build/tarpon_sf/final.def"
gds = "build/tarpon_sf/final.gds"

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
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ like NONSEQ, and no register is wider than 16 bits"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Tile partition
[[macro]]
name = "tarpon_tile"
lef = "build/tarpon_tile/views/tarpon_tile.lef"
gds = "build/tarpon_tile/final.gds"
lib = { slow = "build/tarpon_tile/views/tarpon_tile_slow.lib", typical = "build/tarpon_tile/views/tarpon_tile_typ.lib", fast = "build/tarpon_tile/views/tarpon_tile_fast.lib" }

# Hand-off views
# The committed abstract and timing models must equal the ones that make handoff writes from this layout.
[[rebuilt]]
committed = "views/tarpon_sf.lef"
built = "$handoff/tarpon_sf.lef"

[[rebuilt]]
committed = "views/tarpon_sf_slow_1p08V_125C.lib"
built = "$handoff/tarpon_sf_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/tarpon_sf_fast_1p32V_m40C.lib"
built = "$handoff/tarpon_sf_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/tarpon_sf_shift_slow_1p08V_125C.lib"
built = "$handoff/tarpon_sf_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/tarpon_sf_shift_fast_1p32V_m40C.lib"
built = "$handoff/tarpon_sf_shift_fast_1p32V_m40C.lib"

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

# Supply feed points
# In the chip the block's TopMetal1 and TopMetal2 straps run on into the chip's grid, which joins them where
# they meet the die's edge. The points stand at both ends of every strap, on all four edges.
[power]
sources.VDD = [
  ["TopMetal1", 42.3, 1.5], ["TopMetal1", 42.3, 1627.68], ["TopMetal1", 92.3, 1.5], ["TopMetal1", 92.3, 1627.68], ["TopMetal1", 142.3, 1.5],
  ["TopMetal1", 142.3, 1627.68], ["TopMetal1", 192.3, 1.5], ["TopMetal1", 192.3, 1627.68], ["TopMetal1", 242.3, 1.5], ["TopMetal1", 242.3, 1627.68],
  ["TopMetal1", 292.3, 1.5], ["TopMetal1", 292.3, 1627.68], ["TopMetal1", 342.3, 1.5], ["TopMetal1", 342.3, 1627.68], ["TopMetal1", 392.3, 1.5],
  ["TopMetal1", 392.3, 1627.68], ["TopMetal1", 442.3, 1.5], ["TopMetal1", 442.3, 1627.68], ["TopMetal1", 492.3, 1.5], ["TopMetal1", 492.3, 1627.68],
  ["TopMetal1", 542.3, 1.5], ["TopMetal1", 542.3, 1627.68], ["TopMetal1", 592.3, 1.5], ["TopMetal1", 592.3, 1627.68], ["TopMetal1", 642.3, 1.5],
  ["TopMetal1", 642.3, 1627.68], ["TopMetal1", 692.3, 1.5], ["TopMetal1", 692.3, 1627.68], ["TopMetal1", 742.3, 1.5], ["TopMetal1", 742.3, 1627.68],
  ["TopMetal1", 792.3, 1.5], ["TopMetal1", 792.3, 1627.68], ["TopMetal1", 842.3, 1.5], ["TopMetal1", 842.3, 1627.68], ["TopMetal1", 892.3, 1.5],
  ["TopMetal1", 892.3, 1627.68], ["TopMetal1", 942.3, 1.5], ["TopMetal1", 942.3, 1627.68], ["TopMetal1", 992.3, 1.5], ["TopMetal1", 992.3, 1627.68],
  ["TopMetal1", 1042.3, 1.5], ["TopMetal1", 1042.3, 1627.68], ["TopMetal1", 1092.3, 1.5], ["TopMetal1", 1092.3, 1627.68], ["TopMetal1", 1142.3, 1.5],
  ["TopMetal1", 1142.3, 1627.68], ["TopMetal1", 1192.3, 1.5], ["TopMetal1", 1192.3, 1627.68], ["TopMetal1", 1242.3, 1.5], ["TopMetal1", 1242.3, 1627.68],
  ["TopMetal1", 1292.3, 1.5], ["TopMetal1", 1292.3, 1627.68], ["TopMetal1", 1342.3, 1.5], ["TopMetal1", 1342.3, 1627.68], ["TopMetal1", 1392.3, 1.5],
  ["TopMetal1", 1392.3, 1627.68], ["TopMetal1", 1442.3, 1.5], ["TopMetal1", 1442.3, 1627.68], ["TopMetal1", 1492.3, 1.5], ["TopMetal1", 1492.3, 1627.68],
  ["TopMetal1", 1542.3, 1.5], ["TopMetal1", 1542.3, 1627.68], ["TopMetal1", 1592.3, 1.5], ["TopMetal1", 1592.3, 1627.68], ["TopMetal1", 1642.3, 1.5],
  ["TopMetal1", 1642.3, 1627.68], ["TopMetal1", 1692.3, 1.5], ["TopMetal1", 1692.3, 1627.68], ["TopMetal1", 1742.3, 1.5], ["TopMetal1", 1742.3, 1627.68],
  ["TopMetal1", 1792.3, 1.5], ["TopMetal1", 1792.3, 1627.68], ["TopMetal1", 1842.3, 1.5], ["TopMetal1", 1842.3, 1627.68], ["TopMetal1", 1892.3, 1.5],
  ["TopMetal1", 1892.3, 1627.68], ["TopMetal1", 1942.3, 1.5], ["TopMetal1", 1942.3, 1627.68], ["TopMetal1", 1992.3, 1.5], ["TopMetal1", 1992.3, 1627.68],
  ["TopMetal1", 2042.3, 1.5], ["TopMetal1", 2042.3, 1627.68], ["TopMetal1", 2092.3, 1.5], ["TopMetal1", 2092.3, 1627.68], ["TopMetal1", 2142.3, 1.5],
  ["TopMetal1", 2142.3, 1627.68], ["TopMetal1", 2192.3, 1.5], ["TopMetal1", 2192.3, 1627.68], ["TopMetal1", 2242.3, 1.5], ["TopMetal1", 2242.3, 1627.68],
  ["TopMetal1", 2292.3, 1.5], ["TopMetal1", 2292.3, 1627.68], ["TopMetal1", 2342.3, 1.5], ["TopMetal1", 2342.3, 1627.68], ["TopMetal1", 2392.3, 1.5],
  ["TopMetal1", 2392.3, 1627.68], ["TopMetal1", 2442.3, 1.5], ["TopMetal1", 2442.3, 1627.68], ["TopMetal1", 2492.3, 1.5], ["TopMetal1", 2492.3, 1627.68],
  ["TopMetal1", 2542.3, 1.5], ["TopMetal1", 2542.3, 1627.68], ["TopMetal1", 2592.3, 1.5], ["TopMetal1", 2592.3, 1627.68], ["TopMetal1", 2642.3, 1.5],
  ["TopMetal1", 2642.3, 1627.68], ["TopMetal1", 2692.3, 1.5], ["TopMetal1", 2692.3, 1627.68], ["TopMetal1", 2742.3, 1.5], ["TopMetal1", 2742.3, 1627.68],
  ["TopMetal1", 2792.3, 1.5], ["TopMetal1", 2792.3, 1627.68], ["TopMetal1", 2842.3, 1.5], ["TopMetal1", 2842.3, 1627.68], ["TopMetal1", 2892.3, 1.5],
  ["TopMetal1", 2892.3, 1627.68], ["TopMetal1", 2942.3, 1.5], ["TopMetal1", 2942.3, 1627.68], ["TopMetal1", 2992.3, 1.5], ["TopMetal1", 2992.3, 1627.68],
  ["TopMetal1", 3042.3, 1.5], ["TopMetal1", 3042.3, 1627.68], ["TopMetal1", 3092.3, 1.5], ["TopMetal1", 3092.3, 1627.68], ["TopMetal1", 3142.3, 1.5],
  ["TopMetal1", 3142.3, 1627.68], ["TopMetal1", 3192.3, 1.5], ["TopMetal1", 3192.3, 1627.68], ["TopMetal1", 3242.3, 1.5], ["TopMetal1", 3242.3, 1627.68],
  ["TopMetal2", 1.5, 41.28], ["TopMetal2", 1.5, 91.28], ["TopMetal2", 1.5, 141.28], ["TopMetal2", 1.5, 191.28], ["TopMetal2", 1.5, 241.28],
  ["TopMetal2", 1.5, 291.28], ["TopMetal2", 1.5, 341.28], ["TopMetal2", 1.5, 391.28], ["TopMetal2", 1.5, 441.28], ["TopMetal2", 1.5, 491.28],
  ["TopMetal2", 1.5, 541.28], ["TopMetal2", 1.5, 591.28], ["TopMetal2", 1.5, 641.28], ["TopMetal2", 1.5, 691.28], ["TopMetal2", 1.5, 741.28],
  ["TopMetal2", 1.5, 791.28], ["TopMetal2", 1.5, 841.28], ["TopMetal2", 1.5, 891.28], ["TopMetal2", 1.5, 941.28], ["TopMetal2", 1.5, 991.28],
  ["TopMetal2", 1.5, 1041.28], ["TopMetal2", 1.5, 1091.28], ["TopMetal2", 1.5, 1141.28], ["TopMetal2", 1.5, 1191.28], ["TopMetal2", 1.5, 1241.28],
  ["TopMetal2", 1.5, 1291.28], ["TopMetal2", 1.5, 1341.28], ["TopMetal2", 1.5, 1391.28], ["TopMetal2", 1.5, 1441.28], ["TopMetal2", 1.5, 1491.28],
  ["TopMetal2", 1.5, 1541.28], ["TopMetal2", 1.5, 1591.28], ["TopMetal2", 3251.46, 41.28], ["TopMetal2", 3251.46, 91.28], ["TopMetal2", 3251.46, 141.28],
  ["TopMetal2", 3251.46, 191.28], ["TopMetal2", 3251.46, 241.28], ["TopMetal2", 3251.46, 291.28], ["TopMetal2", 3251.46, 341.28], ["TopMetal2", 3251.46, 391.28],
  ["TopMetal2", 3251.46, 441.28], ["TopMetal2", 3251.46, 491.28], ["TopMetal2", 3251.46, 541.28], ["TopMetal2", 3251.46, 591.28], ["TopMetal2", 3251.46, 641.28],
  ["TopMetal2", 3251.46, 691.28], ["TopMetal2", 3251.46, 741.28], ["TopMetal2", 3251.46, 791.28], ["TopMetal2", 3251.46, 841.28], ["TopMetal2", 3251.46, 891.28],
  ["TopMetal2", 3251.46, 941.28], ["TopMetal2", 3251.46, 991.28], ["TopMetal2", 3251.46, 1041.28], ["TopMetal2", 3251.46, 1091.28], ["TopMetal2", 3251.46, 1141.28],
  ["TopMetal2", 3251.46, 1191.28], ["TopMetal2", 3251.46, 1241.28], ["TopMetal2", 3251.46, 1291.28], ["TopMetal2", 3251.46, 1341.28], ["TopMetal2", 3251.46, 1391.28],
  ["TopMetal2", 3251.46, 1441.28], ["TopMetal2", 3251.46, 1491.28], ["TopMetal2", 3251.46, 1541.28], ["TopMetal2", 3251.46, 1591.28],
]
sources.VSS = [
  ["TopMetal1", 17.3, 1.5], ["TopMetal1", 17.3, 1627.68], ["TopMetal1", 67.3, 1.5], ["TopMetal1", 67.3, 1627.68], ["TopMetal1", 117.3, 1.5],
  ["TopMetal1", 117.3, 1627.68], ["TopMetal1", 167.3, 1.5], ["TopMetal1", 167.3, 1627.68], ["TopMetal1", 217.3, 1.5], ["TopMetal1", 217.3, 1627.68],
  ["TopMetal1", 267.3, 1.5], ["TopMetal1", 267.3, 1627.68], ["TopMetal1", 317.3, 1.5], ["TopMetal1", 317.3, 1627.68], ["TopMetal1", 367.3, 1.5],
  ["TopMetal1", 367.3, 1627.68], ["TopMetal1", 417.3, 1.5], ["TopMetal1", 417.3, 1627.68], ["TopMetal1", 467.3, 1.5], ["TopMetal1", 467.3, 1627.68],
  ["TopMetal1", 517.3, 1.5], ["TopMetal1", 517.3, 1627.68], ["TopMetal1", 567.3, 1.5], ["TopMetal1", 567.3, 1627.68], ["TopMetal1", 617.3, 1.5],
  ["TopMetal1", 617.3, 1627.68], ["TopMetal1", 667.3, 1.5], ["TopMetal1", 667.3, 1627.68], ["TopMetal1", 717.3, 1.5], ["TopMetal1", 717.3, 1627.68],
  ["TopMetal1", 767.3, 1.5], ["TopMetal1", 767.3, 1627.68], ["TopMetal1", 817.3, 1.5], ["TopMetal1", 817.3, 1627.68], ["TopMetal1", 867.3, 1.5],
  ["TopMetal1", 867.3, 1627.68], ["TopMetal1", 917.3, 1.5], ["TopMetal1", 917.3, 1627.68], ["TopMetal1", 967.3, 1.5], ["TopMetal1", 967.3, 1627.68],
  ["TopMetal1", 1017.3, 1.5], ["TopMetal1", 1017.3, 1627.68], ["TopMetal1", 1067.3, 1.5], ["TopMetal1", 1067.3, 1627.68], ["TopMetal1", 1117.3, 1.5],
  ["TopMetal1", 1117.3, 1627.68], ["TopMetal1", 1167.3, 1.5], ["TopMetal1", 1167.3, 1627.68], ["TopMetal1", 1217.3, 1.5], ["TopMetal1", 1217.3, 1627.68],
  ["TopMetal1", 1267.3, 1.5], ["TopMetal1", 1267.3, 1627.68], ["TopMetal1", 1317.3, 1.5], ["TopMetal1", 1317.3, 1627.68], ["TopMetal1", 1367.3, 1.5],
  ["TopMetal1", 1367.3, 1627.68], ["TopMetal1", 1417.3, 1.5], ["TopMetal1", 1417.3, 1627.68], ["TopMetal1", 1467.3, 1.5], ["TopMetal1", 1467.3, 1627.68],
  ["TopMetal1", 1517.3, 1.5], ["TopMetal1", 1517.3, 1627.68], ["TopMetal1", 1567.3, 1.5], ["TopMetal1", 1567.3, 1627.68], ["TopMetal1", 1617.3, 1.5],
  ["TopMetal1", 1617.3, 1627.68], ["TopMetal1", 1667.3, 1.5], ["TopMetal1", 1667.3, 1627.68], ["TopMetal1", 1717.3, 1.5], ["TopMetal1", 1717.3, 1627.68],
  ["TopMetal1", 1767.3, 1.5], ["TopMetal1", 1767.3, 1627.68], ["TopMetal1", 1817.3, 1.5], ["TopMetal1", 1817.3, 1627.68], ["TopMetal1", 1867.3, 1.5],
  ["TopMetal1", 1867.3, 1627.68], ["TopMetal1", 1917.3, 1.5], ["TopMetal1", 1917.3, 1627.68], ["TopMetal1", 1967.3, 1.5], ["TopMetal1", 1967.3, 1627.68],
  ["TopMetal1", 2017.3, 1.5], ["TopMetal1", 2017.3, 1627.68], ["TopMetal1", 2067.3, 1.5], ["TopMetal1", 2067.3, 1627.68], ["TopMetal1", 2117.3, 1.5],
  ["TopMetal1", 2117.3, 1627.68], ["TopMetal1", 2167.3, 1.5], ["TopMetal1", 2167.3, 1627.68], ["TopMetal1", 2217.3, 1.5], ["TopMetal1", 2217.3, 1627.68],
  ["TopMetal1", 2267.3, 1.5], ["TopMetal1", 2267.3, 1627.68], ["TopMetal1", 2317.3, 1.5], ["TopMetal1", 2317.3, 1627.68], ["TopMetal1", 2367.3, 1.5],
  ["TopMetal1", 2367.3, 1627.68], ["TopMetal1", 2417.3, 1.5], ["TopMetal1", 2417.3, 1627.68], ["TopMetal1", 2467.3, 1.5], ["TopMetal1", 2467.3, 1627.68],
  ["TopMetal1", 2517.3, 1.5], ["TopMetal1", 2517.3, 1627.68], ["TopMetal1", 2567.3, 1.5], ["TopMetal1", 2567.3, 1627.68], ["TopMetal1", 2617.3, 1.5],
  ["TopMetal1", 2617.3, 1627.68], ["TopMetal1", 2667.3, 1.5], ["TopMetal1", 2667.3, 1627.68], ["TopMetal1", 2717.3, 1.5], ["TopMetal1", 2717.3, 1627.68],
  ["TopMetal1", 2767.3, 1.5], ["TopMetal1", 2767.3, 1627.68], ["TopMetal1", 2817.3, 1.5], ["TopMetal1", 2817.3, 1627.68], ["TopMetal1", 2867.3, 1.5],
  ["TopMetal1", 2867.3, 1627.68], ["TopMetal1", 2917.3, 1.5], ["TopMetal1", 2917.3, 1627.68], ["TopMetal1", 2967.3, 1.5], ["TopMetal1", 2967.3, 1627.68],
  ["TopMetal1", 3017.3, 1.5], ["TopMetal1", 3017.3, 1627.68], ["TopMetal1", 3067.3, 1.5], ["TopMetal1", 3067.3, 1627.68], ["TopMetal1", 3117.3, 1.5],
  ["TopMetal1", 3117.3, 1627.68], ["TopMetal1", 3167.3, 1.5], ["TopMetal1", 3167.3, 1627.68], ["TopMetal1", 3217.3, 1.5], ["TopMetal1", 3217.3, 1627.68],
  ["TopMetal2", 1.5, 16.28], ["TopMetal2", 1.5, 66.28], ["TopMetal2", 1.5, 116.28], ["TopMetal2", 1.5, 166.28], ["TopMetal2", 1.5, 216.28],
  ["TopMetal2", 1.5, 266.28], ["TopMetal2", 1.5, 316.28], ["TopMetal2", 1.5, 366.28], ["TopMetal2", 1.5, 416.28], ["TopMetal2", 1.5, 466.28],
  ["TopMetal2", 1.5, 516.28], ["TopMetal2", 1.5, 566.28], ["TopMetal2", 1.5, 616.28], ["TopMetal2", 1.5, 666.28], ["TopMetal2", 1.5, 716.28],
  ["TopMetal2", 1.5, 766.28], ["TopMetal2", 1.5, 816.28], ["TopMetal2", 1.5, 866.28], ["TopMetal2", 1.5, 916.28], ["TopMetal2", 1.5, 966.28],
  ["TopMetal2", 1.5, 1016.28], ["TopMetal2", 1.5, 1066.28], ["TopMetal2", 1.5, 1116.28], ["TopMetal2", 1.5, 1166.28], ["TopMetal2", 1.5, 1216.28],
  ["TopMetal2", 1.5, 1266.28], ["TopMetal2", 1.5, 1316.28], ["TopMetal2", 1.5, 1366.28], ["TopMetal2", 1.5, 1416.28], ["TopMetal2", 1.5, 1466.28],
  ["TopMetal2", 1.5, 1516.28], ["TopMetal2", 1.5, 1566.28], ["TopMetal2", 1.5, 1616.28], ["TopMetal2", 3251.46, 16.28], ["TopMetal2", 3251.46, 66.28],
  ["TopMetal2", 3251.46, 116.28], ["TopMetal2", 3251.46, 166.28], ["TopMetal2", 3251.46, 216.28], ["TopMetal2", 3251.46, 266.28], ["TopMetal2", 3251.46, 316.28],
  ["TopMetal2", 3251.46, 366.28], ["TopMetal2", 3251.46, 416.28], ["TopMetal2", 3251.46, 466.28], ["TopMetal2", 3251.46, 516.28], ["TopMetal2", 3251.46, 566.28],
  ["TopMetal2", 3251.46, 616.28], ["TopMetal2", 3251.46, 666.28], ["TopMetal2", 3251.46, 716.28], ["TopMetal2", 3251.46, 766.28], ["TopMetal2", 3251.46, 816.28],
  ["TopMetal2", 3251.46, 866.28], ["TopMetal2", 3251.46, 916.28], ["TopMetal2", 3251.46, 966.28], ["TopMetal2", 3251.46, 1016.28], ["TopMetal2", 3251.46, 1066.28],
  ["TopMetal2", 3251.46, 1116.28], ["TopMetal2", 3251.46, 1166.28], ["TopMetal2", 3251.46, 1216.28], ["TopMetal2", 3251.46, 1266.28], ["TopMetal2", 3251.46, 1316.28],
  ["TopMetal2", 3251.46, 1366.28], ["TopMetal2", 3251.46, 1416.28], ["TopMetal2", 3251.46, 1466.28], ["TopMetal2", 3251.46, 1516.28], ["TopMetal2", 3251.46, 1566.28],
  ["TopMetal2", 3251.46, 1616.28],
]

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
reason = "the state register holds only the named states, and a staging write is only ever taken for offsets 0x00 to 0x14"
