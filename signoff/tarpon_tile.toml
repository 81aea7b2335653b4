# Tarpon-SF tile partition: the implementation
include = "signoff/tarpon_tile.limits.toml"
design = "designs/tarpon_tile.json"

[files]
synth = "build/tarpon_tile/synth/synth.v"
def = "build/tarpon_tile/place.def"

[[mode]]
name = "func"
sdc = ["constraints/tarpon_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarpon_tile.shift.sdc"]

# Port budgets against the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched in layout; the RTL ties the scan outputs low"
