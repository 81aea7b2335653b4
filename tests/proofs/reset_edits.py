#!/usr/bin/env python3
# Source edits for the reset proofs
#
# Adds the lost-reset mutants of the release 1.3 draw to the edits of mutate.py, with the same rules.

import mutate

mutate.EDITS.update({
    # sign-off mutant: the histogram valid of the tile output loses its reset and loads at every edge
    "output_hist_valid_no_reset": [
        ("module tarpon_tile_output #(", "module tarpon_tile_output_hist_valid #("),
        ("      hist_valid <= 1'b0;\n", ""),
        ("      hist_valid <= bin_scored_q;\n    end\n  end\n",
         "    end\n  end\n\n  always_ff @(posedge clk) begin\n    hist_valid <= bin_scored_q;\n  end\n"),
    ],
    # sign-off mutant: the segment accept of the tile output loses its reset and loads at every edge
    "output_bin_accept_no_reset": [
        ("module tarpon_tile_output #(", "module tarpon_tile_output_bin_accept #("),
        ("      bin_accept_q <= 1'b0;\n", ""),
        ("      bin_accept_q <= accept;\n", ""),
        ("  // Count segments since the last load\n",
         "  always_ff @(posedge clk) begin\n    bin_accept_q <= accept;\n  end\n\n  // Count segments since the last load\n"),
    ],
    # sign-off mutant: the second stage of a synchronizer loses its reset and loads at every edge
    "sync_stage2_no_reset": [
        ("module tarpon_sync #(", "module tarpon_sync_mutant #("),
        ("      sync_stage2_q <= RESET_VALUE;\n", ""),
        ("      sync_stage2_q <= sync_stage1_q;\n    end\n  end\n",
         "    end\n  end\n\n  always_ff @(posedge clk) begin\n    sync_stage2_q <= sync_stage1_q;\n  end\n"),
    ],
    # bad variant: test mode takes the reset synchronizer out
    "reset_sync_bypassed": [
        ("  assign rst_n_out = test_mode ? rst_n : sync_stage2_q;", "  assign rst_n_out = rst_n;"),
    ],
})

if __name__ == "__main__":
    mutate.main()
