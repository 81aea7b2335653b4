#!/usr/bin/env python3
# Source edits for the score proofs
#
# Adds the scoring mutant of the release 1.3 draw to the edits of mutate.py, with the same rules. The lane
# module serves all four layers, so each edit limits its change to layer 3, as the sign-off mutant does.

import mutate

LANE_RENAME = ("module tarpon_tile_lane #(", "module tarpon_tile_lane_mutant #(")
LANE_SATURATION = "    assign unsaturated = residual[17] ? (&upper && (|residual[6:0])) : ~|upper;\n"
LANE_HALF = "    assign half = residual[17] ? (~residual[6:1] + {5'b00000, ~residual[0]}) : residual[6:1];\n"

mutate.EDITS.update({
    # sign-off mutant: bit 3 stuck at 1 in the low-bit test of layer 3's negative saturation
    "lane_negative_bit3_high": [
        LANE_RENAME,
        (LANE_SATURATION,
         "    assign unsaturated = residual[17]\n"
         "        ? (&upper && (|{residual[6:4], (i == 3) | residual[3], residual[2:0]})) : ~|upper;\n"),
    ],
    # bad variant: bit 3 stuck at 1 in layer 3's positive half magnitude
    "lane_half_bit3_high": [
        LANE_RENAME,
        (LANE_HALF,
         "    assign half = residual[17] ? (~residual[6:1] + {5'b00000, ~residual[0]})\n"
         "        : {residual[6:4], (i == 3) | residual[3], residual[2:1]};\n"),
    ],
})

if __name__ == "__main__":
    mutate.main()
