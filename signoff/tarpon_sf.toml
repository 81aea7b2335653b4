# Tarpon-SF top level
include = "signoff/tarpon_sf.limits.toml"
design = "design.json"

[files]
synth = "build/tarpon_sf/synth/synth.v"
def = "build/tarpon_sf/final.def"
gds = "build/tarpon_sf/final.gds"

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
from = ["*u_hist_link.response_q"]
reason = "histogram count held from its capture until the fabric side has seen the synchronized acknowledge"
