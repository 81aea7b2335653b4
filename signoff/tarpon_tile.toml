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
# In the chip the top's TopMetal1 straps, 3 um wide and 23.73 um apart with VDD and VSS in turn, stand in the
# tile's strap lanes and drop onto its Metal5 straps through vias where they cross. The points are those
# crossings, on the Metal5 straps of the same net. They follow from the top's strap rule and floorplan, not
# from its layout, because the tile is signed off before the top is built.
# Feed points: the top's TopMetal1 straps over the tile's Metal5 straps, common to every tile
# Written by scripts/tile_power_sources.py from flow/common/straps.tcl, flow/top/settings.tcl, flow/common/kit.tcl and build/tarpon_tile/final.def
[power]
sources.VDD = [
  ["Metal5", 11.865, 57.96], ["Metal5", 11.865, 108.36], ["Metal5", 11.865, 158.76], ["Metal5", 11.865, 209.16], ["Metal5", 11.865, 259.56],
  ["Metal5", 11.865, 309.96], ["Metal5", 11.865, 360.36], ["Metal5", 11.865, 410.76], ["Metal5", 11.865, 461.16], ["Metal5", 11.865, 511.56],
  ["Metal5", 59.325, 57.96], ["Metal5", 59.325, 108.36], ["Metal5", 59.325, 158.76], ["Metal5", 59.325, 209.16], ["Metal5", 59.325, 259.56],
  ["Metal5", 59.325, 309.96], ["Metal5", 59.325, 360.36], ["Metal5", 59.325, 410.76], ["Metal5", 59.325, 461.16], ["Metal5", 59.325, 511.56],
  ["Metal5", 106.785, 57.96], ["Metal5", 106.785, 108.36], ["Metal5", 106.785, 158.76], ["Metal5", 106.785, 209.16], ["Metal5", 106.785, 259.56],
  ["Metal5", 106.785, 309.96], ["Metal5", 106.785, 360.36], ["Metal5", 106.785, 410.76], ["Metal5", 106.785, 461.16], ["Metal5", 106.785, 511.56],
  ["Metal5", 154.245, 57.96], ["Metal5", 154.245, 108.36], ["Metal5", 154.245, 158.76], ["Metal5", 154.245, 209.16], ["Metal5", 154.245, 259.56],
  ["Metal5", 154.245, 309.96], ["Metal5", 154.245, 360.36], ["Metal5", 154.245, 410.76], ["Metal5", 154.245, 461.16], ["Metal5", 154.245, 511.56],
  ["Metal5", 201.705, 57.96], ["Metal5", 201.705, 108.36], ["Metal5", 201.705, 158.76], ["Metal5", 201.705, 209.16], ["Metal5", 201.705, 259.56],
  ["Metal5", 201.705, 309.96], ["Metal5", 201.705, 360.36], ["Metal5", 201.705, 410.76], ["Metal5", 201.705, 461.16], ["Metal5", 201.705, 511.56],
  ["Metal5", 249.165, 57.96], ["Metal5", 249.165, 108.36], ["Metal5", 249.165, 158.76], ["Metal5", 249.165, 209.16], ["Metal5", 249.165, 259.56],
  ["Metal5", 249.165, 309.96], ["Metal5", 249.165, 360.36], ["Metal5", 249.165, 410.76], ["Metal5", 249.165, 461.16], ["Metal5", 249.165, 511.56],
  ["Metal5", 296.625, 57.96], ["Metal5", 296.625, 108.36], ["Metal5", 296.625, 158.76], ["Metal5", 296.625, 209.16], ["Metal5", 296.625, 259.56],
  ["Metal5", 296.625, 309.96], ["Metal5", 296.625, 360.36], ["Metal5", 296.625, 410.76], ["Metal5", 296.625, 461.16], ["Metal5", 296.625, 511.56],
  ["Metal5", 344.085, 57.96], ["Metal5", 344.085, 108.36], ["Metal5", 344.085, 158.76], ["Metal5", 344.085, 209.16], ["Metal5", 344.085, 259.56],
  ["Metal5", 344.085, 309.96], ["Metal5", 344.085, 360.36], ["Metal5", 344.085, 410.76], ["Metal5", 344.085, 461.16], ["Metal5", 344.085, 511.56],
  ["Metal5", 391.545, 57.96], ["Metal5", 391.545, 108.36], ["Metal5", 391.545, 158.76], ["Metal5", 391.545, 209.16], ["Metal5", 391.545, 259.56],
  ["Metal5", 391.545, 309.96], ["Metal5", 391.545, 360.36], ["Metal5", 391.545, 410.76], ["Metal5", 391.545, 461.16], ["Metal5", 391.545, 511.56],
  ["Metal5", 439.005, 57.96], ["Metal5", 439.005, 108.36], ["Metal5", 439.005, 158.76], ["Metal5", 439.005, 209.16], ["Metal5", 439.005, 259.56],
  ["Metal5", 439.005, 309.96], ["Metal5", 439.005, 360.36], ["Metal5", 439.005, 410.76], ["Metal5", 439.005, 461.16], ["Metal5", 439.005, 511.56],
  ["Metal5", 486.465, 57.96], ["Metal5", 486.465, 108.36], ["Metal5", 486.465, 158.76], ["Metal5", 486.465, 209.16], ["Metal5", 486.465, 259.56],
  ["Metal5", 486.465, 309.96], ["Metal5", 486.465, 360.36], ["Metal5", 486.465, 410.76], ["Metal5", 486.465, 461.16], ["Metal5", 486.465, 511.56],
  ["Metal5", 533.925, 57.96], ["Metal5", 533.925, 108.36], ["Metal5", 533.925, 158.76], ["Metal5", 533.925, 209.16], ["Metal5", 533.925, 259.56],
  ["Metal5", 533.925, 309.96], ["Metal5", 533.925, 360.36], ["Metal5", 533.925, 410.76], ["Metal5", 533.925, 461.16], ["Metal5", 533.925, 511.56],
  ["Metal5", 581.385, 57.96], ["Metal5", 581.385, 108.36], ["Metal5", 581.385, 158.76], ["Metal5", 581.385, 209.16], ["Metal5", 581.385, 259.56],
  ["Metal5", 581.385, 309.96], ["Metal5", 581.385, 360.36], ["Metal5", 581.385, 410.76], ["Metal5", 581.385, 461.16], ["Metal5", 581.385, 511.56],
  ["Metal5", 628.845, 57.96], ["Metal5", 628.845, 108.36], ["Metal5", 628.845, 158.76], ["Metal5", 628.845, 209.16], ["Metal5", 628.845, 259.56],
  ["Metal5", 628.845, 309.96], ["Metal5", 628.845, 360.36], ["Metal5", 628.845, 410.76], ["Metal5", 628.845, 461.16], ["Metal5", 628.845, 511.56],
  ["Metal5", 676.305, 57.96], ["Metal5", 676.305, 108.36], ["Metal5", 676.305, 158.76], ["Metal5", 676.305, 209.16], ["Metal5", 676.305, 259.56],
  ["Metal5", 676.305, 309.96], ["Metal5", 676.305, 360.36], ["Metal5", 676.305, 410.76], ["Metal5", 676.305, 461.16], ["Metal5", 676.305, 511.56],
  ["Metal5", 723.765, 57.96], ["Metal5", 723.765, 108.36], ["Metal5", 723.765, 158.76], ["Metal5", 723.765, 209.16], ["Metal5", 723.765, 259.56],
  ["Metal5", 723.765, 309.96], ["Metal5", 723.765, 360.36], ["Metal5", 723.765, 410.76], ["Metal5", 723.765, 461.16], ["Metal5", 723.765, 511.56],
]
sources.VSS = [
  ["Metal5", 35.595, 32.76], ["Metal5", 35.595, 83.16], ["Metal5", 35.595, 133.56], ["Metal5", 35.595, 183.96], ["Metal5", 35.595, 234.36],
  ["Metal5", 35.595, 284.76], ["Metal5", 35.595, 335.16], ["Metal5", 35.595, 385.56], ["Metal5", 35.595, 435.96], ["Metal5", 35.595, 486.36],
  ["Metal5", 35.595, 536.76], ["Metal5", 83.055, 32.76], ["Metal5", 83.055, 83.16], ["Metal5", 83.055, 133.56], ["Metal5", 83.055, 183.96],
  ["Metal5", 83.055, 234.36], ["Metal5", 83.055, 284.76], ["Metal5", 83.055, 335.16], ["Metal5", 83.055, 385.56], ["Metal5", 83.055, 435.96],
  ["Metal5", 83.055, 486.36], ["Metal5", 83.055, 536.76], ["Metal5", 130.515, 32.76], ["Metal5", 130.515, 83.16], ["Metal5", 130.515, 133.56],
  ["Metal5", 130.515, 183.96], ["Metal5", 130.515, 234.36], ["Metal5", 130.515, 284.76], ["Metal5", 130.515, 335.16], ["Metal5", 130.515, 385.56],
  ["Metal5", 130.515, 435.96], ["Metal5", 130.515, 486.36], ["Metal5", 130.515, 536.76], ["Metal5", 177.975, 32.76], ["Metal5", 177.975, 83.16],
  ["Metal5", 177.975, 133.56], ["Metal5", 177.975, 183.96], ["Metal5", 177.975, 234.36], ["Metal5", 177.975, 284.76], ["Metal5", 177.975, 335.16],
  ["Metal5", 177.975, 385.56], ["Metal5", 177.975, 435.96], ["Metal5", 177.975, 486.36], ["Metal5", 177.975, 536.76], ["Metal5", 225.435, 32.76],
  ["Metal5", 225.435, 83.16], ["Metal5", 225.435, 133.56], ["Metal5", 225.435, 183.96], ["Metal5", 225.435, 234.36], ["Metal5", 225.435, 284.76],
  ["Metal5", 225.435, 335.16], ["Metal5", 225.435, 385.56], ["Metal5", 225.435, 435.96], ["Metal5", 225.435, 486.36], ["Metal5", 225.435, 536.76],
  ["Metal5", 272.895, 32.76], ["Metal5", 272.895, 83.16], ["Metal5", 272.895, 133.56], ["Metal5", 272.895, 183.96], ["Metal5", 272.895, 234.36],
  ["Metal5", 272.895, 284.76], ["Metal5", 272.895, 335.16], ["Metal5", 272.895, 385.56], ["Metal5", 272.895, 435.96], ["Metal5", 272.895, 486.36],
  ["Metal5", 272.895, 536.76], ["Metal5", 320.355, 32.76], ["Metal5", 320.355, 83.16], ["Metal5", 320.355, 133.56], ["Metal5", 320.355, 183.96],
  ["Metal5", 320.355, 234.36], ["Metal5", 320.355, 284.76], ["Metal5", 320.355, 335.16], ["Metal5", 320.355, 385.56], ["Metal5", 320.355, 435.96],
  ["Metal5", 320.355, 486.36], ["Metal5", 320.355, 536.76], ["Metal5", 367.815, 32.76], ["Metal5", 367.815, 83.16], ["Metal5", 367.815, 133.56],
  ["Metal5", 367.815, 183.96], ["Metal5", 367.815, 234.36], ["Metal5", 367.815, 284.76], ["Metal5", 367.815, 335.16], ["Metal5", 367.815, 385.56],
  ["Metal5", 367.815, 435.96], ["Metal5", 367.815, 486.36], ["Metal5", 367.815, 536.76], ["Metal5", 415.275, 32.76], ["Metal5", 415.275, 83.16],
  ["Metal5", 415.275, 133.56], ["Metal5", 415.275, 183.96], ["Metal5", 415.275, 234.36], ["Metal5", 415.275, 284.76], ["Metal5", 415.275, 335.16],
  ["Metal5", 415.275, 385.56], ["Metal5", 415.275, 435.96], ["Metal5", 415.275, 486.36], ["Metal5", 415.275, 536.76], ["Metal5", 462.735, 32.76],
  ["Metal5", 462.735, 83.16], ["Metal5", 462.735, 133.56], ["Metal5", 462.735, 183.96], ["Metal5", 462.735, 234.36], ["Metal5", 462.735, 284.76],
  ["Metal5", 462.735, 335.16], ["Metal5", 462.735, 385.56], ["Metal5", 462.735, 435.96], ["Metal5", 462.735, 486.36], ["Metal5", 462.735, 536.76],
  ["Metal5", 510.195, 32.76], ["Metal5", 510.195, 83.16], ["Metal5", 510.195, 133.56], ["Metal5", 510.195, 183.96], ["Metal5", 510.195, 234.36],
  ["Metal5", 510.195, 284.76], ["Metal5", 510.195, 335.16], ["Metal5", 510.195, 385.56], ["Metal5", 510.195, 435.96], ["Metal5", 510.195, 486.36],
  ["Metal5", 510.195, 536.76], ["Metal5", 557.655, 32.76], ["Metal5", 557.655, 83.16], ["Metal5", 557.655, 133.56], ["Metal5", 557.655, 183.96],
  ["Metal5", 557.655, 234.36], ["Metal5", 557.655, 284.76], ["Metal5", 557.655, 335.16], ["Metal5", 557.655, 385.56], ["Metal5", 557.655, 435.96],
  ["Metal5", 557.655, 486.36], ["Metal5", 557.655, 536.76], ["Metal5", 605.115, 32.76], ["Metal5", 605.115, 83.16], ["Metal5", 605.115, 133.56],
  ["Metal5", 605.115, 183.96], ["Metal5", 605.115, 234.36], ["Metal5", 605.115, 284.76], ["Metal5", 605.115, 335.16], ["Metal5", 605.115, 385.56],
  ["Metal5", 605.115, 435.96], ["Metal5", 605.115, 486.36], ["Metal5", 605.115, 536.76], ["Metal5", 652.575, 32.76], ["Metal5", 652.575, 83.16],
  ["Metal5", 652.575, 133.56], ["Metal5", 652.575, 183.96], ["Metal5", 652.575, 234.36], ["Metal5", 652.575, 284.76], ["Metal5", 652.575, 335.16],
  ["Metal5", 652.575, 385.56], ["Metal5", 652.575, 435.96], ["Metal5", 652.575, 486.36], ["Metal5", 652.575, 536.76], ["Metal5", 700.035, 32.76],
  ["Metal5", 700.035, 83.16], ["Metal5", 700.035, 133.56], ["Metal5", 700.035, 183.96], ["Metal5", 700.035, 234.36], ["Metal5", 700.035, 284.76],
  ["Metal5", 700.035, 335.16], ["Metal5", 700.035, 385.56], ["Metal5", 700.035, 435.96], ["Metal5", 700.035, 486.36], ["Metal5", 700.035, 536.76],
]
# End of feed points
