#!/usr/bin/env python3
# Source edits for the lane mask proof

import mutate

mutate.EDITS.update({
    # bad variant: the mask synchronizers take the fabric reset in place of the compute reset
    "mask_sync_on_fabric_reset": [
        ("      .rst_n (clk_rst_n),\n      .d     (mask[lane]),", "      .rst_n (hresetn),\n      .d     (mask[lane]),"),
    ],
})

if __name__ == "__main__":
    mutate.main()
