# Tarpon-SF tile partition: the implementation
include = "signoff/tarpon_tile.limits.toml"
design = "designs/tarpon_tile.json"

# Density rules of the kit, with the metal fill that the flow adds
[decks]
density = true

[files]
synth = "build/tarpon_tile/synth/synth.v"
def = "build/tarpon_tile/final.def"
gds = "build/tarpon_tile/final.gds"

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

# Memories of the top, which the top's testbench instantiates around the tile
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched in layout; the RTL ties the scan outputs low"

# Supply feed points
# In the chip the top's TopMetal1 straps, 50 um apart and running north to south, drop onto the tile's
# Metal5 straps. The points stand where they cross, on every VDD and VSS strap of the tile.
[power]
sources.VDD = [
  ["Metal5", 12.5, 57.96], ["Metal5", 62.5, 57.96], ["Metal5", 112.5, 57.96], ["Metal5", 162.5, 57.96], ["Metal5", 212.5, 57.96],
  ["Metal5", 262.5, 57.96], ["Metal5", 312.5, 57.96], ["Metal5", 362.5, 57.96], ["Metal5", 412.5, 57.96], ["Metal5", 462.5, 57.96],
  ["Metal5", 512.5, 57.96], ["Metal5", 562.5, 57.96], ["Metal5", 612.5, 57.96], ["Metal5", 662.5, 57.96], ["Metal5", 712.5, 57.96],
  ["Metal5", 12.5, 108.36], ["Metal5", 62.5, 108.36], ["Metal5", 112.5, 108.36], ["Metal5", 162.5, 108.36], ["Metal5", 212.5, 108.36],
  ["Metal5", 262.5, 108.36], ["Metal5", 312.5, 108.36], ["Metal5", 362.5, 108.36], ["Metal5", 412.5, 108.36], ["Metal5", 462.5, 108.36],
  ["Metal5", 512.5, 108.36], ["Metal5", 562.5, 108.36], ["Metal5", 612.5, 108.36], ["Metal5", 662.5, 108.36], ["Metal5", 712.5, 108.36],
  ["Metal5", 12.5, 158.76], ["Metal5", 62.5, 158.76], ["Metal5", 112.5, 158.76], ["Metal5", 162.5, 158.76], ["Metal5", 212.5, 158.76],
  ["Metal5", 262.5, 158.76], ["Metal5", 312.5, 158.76], ["Metal5", 362.5, 158.76], ["Metal5", 412.5, 158.76], ["Metal5", 462.5, 158.76],
  ["Metal5", 512.5, 158.76], ["Metal5", 562.5, 158.76], ["Metal5", 612.5, 158.76], ["Metal5", 662.5, 158.76], ["Metal5", 712.5, 158.76],
  ["Metal5", 12.5, 209.16], ["Metal5", 62.5, 209.16], ["Metal5", 112.5, 209.16], ["Metal5", 162.5, 209.16], ["Metal5", 212.5, 209.16],
  ["Metal5", 262.5, 209.16], ["Metal5", 312.5, 209.16], ["Metal5", 362.5, 209.16], ["Metal5", 412.5, 209.16], ["Metal5", 462.5, 209.16],
  ["Metal5", 512.5, 209.16], ["Metal5", 562.5, 209.16], ["Metal5", 612.5, 209.16], ["Metal5", 662.5, 209.16], ["Metal5", 712.5, 209.16],
  ["Metal5", 12.5, 259.56], ["Metal5", 62.5, 259.56], ["Metal5", 112.5, 259.56], ["Metal5", 162.5, 259.56], ["Metal5", 212.5, 259.56],
  ["Metal5", 262.5, 259.56], ["Metal5", 312.5, 259.56], ["Metal5", 362.5, 259.56], ["Metal5", 412.5, 259.56], ["Metal5", 462.5, 259.56],
  ["Metal5", 512.5, 259.56], ["Metal5", 562.5, 259.56], ["Metal5", 612.5, 259.56], ["Metal5", 662.5, 259.56], ["Metal5", 712.5, 259.56],
  ["Metal5", 12.5, 309.96], ["Metal5", 62.5, 309.96], ["Metal5", 112.5, 309.96], ["Metal5", 162.5, 309.96], ["Metal5", 212.5, 309.96],
  ["Metal5", 262.5, 309.96], ["Metal5", 312.5, 309.96], ["Metal5", 362.5, 309.96], ["Metal5", 412.5, 309.96], ["Metal5", 462.5, 309.96],
  ["Metal5", 512.5, 309.96], ["Metal5", 562.5, 309.96], ["Metal5", 612.5, 309.96], ["Metal5", 662.5, 309.96], ["Metal5", 712.5, 309.96],
  ["Metal5", 12.5, 360.36], ["Metal5", 62.5, 360.36], ["Metal5", 112.5, 360.36], ["Metal5", 162.5, 360.36], ["Metal5", 212.5, 360.36],
  ["Metal5", 262.5, 360.36], ["Metal5", 312.5, 360.36], ["Metal5", 362.5, 360.36], ["Metal5", 412.5, 360.36], ["Metal5", 462.5, 360.36],
  ["Metal5", 512.5, 360.36], ["Metal5", 562.5, 360.36], ["Metal5", 612.5, 360.36], ["Metal5", 662.5, 360.36], ["Metal5", 712.5, 360.36],
  ["Metal5", 12.5, 410.76], ["Metal5", 62.5, 410.76], ["Metal5", 112.5, 410.76], ["Metal5", 162.5, 410.76], ["Metal5", 212.5, 410.76],
  ["Metal5", 262.5, 410.76], ["Metal5", 312.5, 410.76], ["Metal5", 362.5, 410.76], ["Metal5", 412.5, 410.76], ["Metal5", 462.5, 410.76],
  ["Metal5", 512.5, 410.76], ["Metal5", 562.5, 410.76], ["Metal5", 612.5, 410.76], ["Metal5", 662.5, 410.76], ["Metal5", 712.5, 410.76],
  ["Metal5", 12.5, 461.16], ["Metal5", 62.5, 461.16], ["Metal5", 112.5, 461.16], ["Metal5", 162.5, 461.16], ["Metal5", 212.5, 461.16],
  ["Metal5", 262.5, 461.16], ["Metal5", 312.5, 461.16], ["Metal5", 362.5, 461.16], ["Metal5", 412.5, 461.16], ["Metal5", 462.5, 461.16],
  ["Metal5", 512.5, 461.16], ["Metal5", 562.5, 461.16], ["Metal5", 612.5, 461.16], ["Metal5", 662.5, 461.16], ["Metal5", 712.5, 461.16],
  ["Metal5", 12.5, 511.56], ["Metal5", 62.5, 511.56], ["Metal5", 112.5, 511.56], ["Metal5", 162.5, 511.56], ["Metal5", 212.5, 511.56],
  ["Metal5", 262.5, 511.56], ["Metal5", 312.5, 511.56], ["Metal5", 362.5, 511.56], ["Metal5", 412.5, 511.56], ["Metal5", 462.5, 511.56],
  ["Metal5", 512.5, 511.56], ["Metal5", 562.5, 511.56], ["Metal5", 612.5, 511.56], ["Metal5", 662.5, 511.56], ["Metal5", 712.5, 511.56],
]
sources.VSS = [
  ["Metal5", 37.5, 32.76], ["Metal5", 87.5, 32.76], ["Metal5", 137.5, 32.76], ["Metal5", 187.5, 32.76], ["Metal5", 237.5, 32.76],
  ["Metal5", 287.5, 32.76], ["Metal5", 337.5, 32.76], ["Metal5", 387.5, 32.76], ["Metal5", 437.5, 32.76], ["Metal5", 487.5, 32.76],
  ["Metal5", 537.5, 32.76], ["Metal5", 587.5, 32.76], ["Metal5", 637.5, 32.76], ["Metal5", 687.5, 32.76],
  ["Metal5", 37.5, 83.16], ["Metal5", 87.5, 83.16], ["Metal5", 137.5, 83.16], ["Metal5", 187.5, 83.16], ["Metal5", 237.5, 83.16],
  ["Metal5", 287.5, 83.16], ["Metal5", 337.5, 83.16], ["Metal5", 387.5, 83.16], ["Metal5", 437.5, 83.16], ["Metal5", 487.5, 83.16],
  ["Metal5", 537.5, 83.16], ["Metal5", 587.5, 83.16], ["Metal5", 637.5, 83.16], ["Metal5", 687.5, 83.16],
  ["Metal5", 37.5, 133.56], ["Metal5", 87.5, 133.56], ["Metal5", 137.5, 133.56], ["Metal5", 187.5, 133.56], ["Metal5", 237.5, 133.56],
  ["Metal5", 287.5, 133.56], ["Metal5", 337.5, 133.56], ["Metal5", 387.5, 133.56], ["Metal5", 437.5, 133.56], ["Metal5", 487.5, 133.56],
  ["Metal5", 537.5, 133.56], ["Metal5", 587.5, 133.56], ["Metal5", 637.5, 133.56], ["Metal5", 687.5, 133.56],
  ["Metal5", 37.5, 183.96], ["Metal5", 87.5, 183.96], ["Metal5", 137.5, 183.96], ["Metal5", 187.5, 183.96], ["Metal5", 237.5, 183.96],
  ["Metal5", 287.5, 183.96], ["Metal5", 337.5, 183.96], ["Metal5", 387.5, 183.96], ["Metal5", 437.5, 183.96], ["Metal5", 487.5, 183.96],
  ["Metal5", 537.5, 183.96], ["Metal5", 587.5, 183.96], ["Metal5", 637.5, 183.96], ["Metal5", 687.5, 183.96],
  ["Metal5", 37.5, 234.36], ["Metal5", 87.5, 234.36], ["Metal5", 137.5, 234.36], ["Metal5", 187.5, 234.36], ["Metal5", 237.5, 234.36],
  ["Metal5", 287.5, 234.36], ["Metal5", 337.5, 234.36], ["Metal5", 387.5, 234.36], ["Metal5", 437.5, 234.36], ["Metal5", 487.5, 234.36],
  ["Metal5", 537.5, 234.36], ["Metal5", 587.5, 234.36], ["Metal5", 637.5, 234.36], ["Metal5", 687.5, 234.36],
  ["Metal5", 37.5, 284.76], ["Metal5", 87.5, 284.76], ["Metal5", 137.5, 284.76], ["Metal5", 187.5, 284.76], ["Metal5", 237.5, 284.76],
  ["Metal5", 287.5, 284.76], ["Metal5", 337.5, 284.76], ["Metal5", 387.5, 284.76], ["Metal5", 437.5, 284.76], ["Metal5", 487.5, 284.76],
  ["Metal5", 537.5, 284.76], ["Metal5", 587.5, 284.76], ["Metal5", 637.5, 284.76], ["Metal5", 687.5, 284.76],
  ["Metal5", 37.5, 335.16], ["Metal5", 87.5, 335.16], ["Metal5", 137.5, 335.16], ["Metal5", 187.5, 335.16], ["Metal5", 237.5, 335.16],
  ["Metal5", 287.5, 335.16], ["Metal5", 337.5, 335.16], ["Metal5", 387.5, 335.16], ["Metal5", 437.5, 335.16], ["Metal5", 487.5, 335.16],
  ["Metal5", 537.5, 335.16], ["Metal5", 587.5, 335.16], ["Metal5", 637.5, 335.16], ["Metal5", 687.5, 335.16],
  ["Metal5", 37.5, 385.56], ["Metal5", 87.5, 385.56], ["Metal5", 137.5, 385.56], ["Metal5", 187.5, 385.56], ["Metal5", 237.5, 385.56],
  ["Metal5", 287.5, 385.56], ["Metal5", 337.5, 385.56], ["Metal5", 387.5, 385.56], ["Metal5", 437.5, 385.56], ["Metal5", 487.5, 385.56],
  ["Metal5", 537.5, 385.56], ["Metal5", 587.5, 385.56], ["Metal5", 637.5, 385.56], ["Metal5", 687.5, 385.56],
  ["Metal5", 37.5, 435.96], ["Metal5", 87.5, 435.96], ["Metal5", 137.5, 435.96], ["Metal5", 187.5, 435.96], ["Metal5", 237.5, 435.96],
  ["Metal5", 287.5, 435.96], ["Metal5", 337.5, 435.96], ["Metal5", 387.5, 435.96], ["Metal5", 437.5, 435.96], ["Metal5", 487.5, 435.96],
  ["Metal5", 537.5, 435.96], ["Metal5", 587.5, 435.96], ["Metal5", 637.5, 435.96], ["Metal5", 687.5, 435.96],
  ["Metal5", 37.5, 486.36], ["Metal5", 87.5, 486.36], ["Metal5", 137.5, 486.36], ["Metal5", 187.5, 486.36], ["Metal5", 237.5, 486.36],
  ["Metal5", 287.5, 486.36], ["Metal5", 337.5, 486.36], ["Metal5", 387.5, 486.36], ["Metal5", 437.5, 486.36], ["Metal5", 487.5, 486.36],
  ["Metal5", 537.5, 486.36], ["Metal5", 587.5, 486.36], ["Metal5", 637.5, 486.36], ["Metal5", 687.5, 486.36],
  ["Metal5", 37.5, 536.76], ["Metal5", 87.5, 536.76], ["Metal5", 137.5, 536.76], ["Metal5", 187.5, 536.76], ["Metal5", 237.5, 536.76],
  ["Metal5", 287.5, 536.76], ["Metal5", 337.5, 536.76], ["Metal5", 387.5, 536.76], ["Metal5", 437.5, 536.76], ["Metal5", 487.5, 536.76],
  ["Metal5", 537.5, 536.76], ["Metal5", 587.5, 536.76], ["Metal5", 637.5, 536.76], ["Metal5", 687.5, 536.76],
]
