# Tarpon-SF top level after a metal-only ECO
include = "signoff/tarpon_sf.limits.toml"
design = "design.json"
patience = 3                      # a die of 5.3 mm2 with four hardened tiles and twelve memories

[vars]
base = "build/tarpon_sf"          # the signed-off top that the ECO starts from
eco = "build/eco/tarpon_sf"       # the ECO's build folder of make eco-gds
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
lef = "$tile/views/tarpon_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/tarpon_tile_slow.lib", typical = "$tile/views/tarpon_tile_typ.lib", fast = "$tile/views/tarpon_tile_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted and stitched after the first global placement"
