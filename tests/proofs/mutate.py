#!/usr/bin/env python3
# Source edits for proofs
#
# Writes a copy of a source file with one named edit: a module renamed and one piece of text replaced. Each
# edit must match exactly once, so that a change to the RTL stops the proof instead of leaving it unchanged.

import sys

EDITS = {
    # sign-off mutant: the older history entries lose their reset
    "history_no_reset": [
        ("module tarpon_tile_history (", "module tarpon_tile_history_mutant ("),
        ("      newest_q <= '0;\n      for (int i = 1; i < DEPTH; i++) begin\n        older_q[i] <= '0;\n      end\n",
         "      newest_q <= '0;\n"),
    ],
    # bad variant: the load no longer fills the older entries
    "history_no_fill": [
        ("module tarpon_tile_history (", "module tarpon_tile_history_mutant ("),
        ("      newest_q <= '0;\n      for (int i = 1; i < DEPTH; i++) begin\n        older_q[i] <= '0;\n      end\n",
         "      newest_q <= '0;\n"),
        ("        older_q[i] <= load_value[15:4];", "        older_q[i] <= older_q[i];"),
    ],
    # bad variant: every landing sets cfg_valid, also one without the load flag
    "config_valid_any_land": [
        ("      if (land && holding_load_q) begin\n        valid_q <= 1'b1;",
         "      if (land) begin\n        valid_q <= 1'b1;\n      end\n      if (land && holding_load_q) begin"),
    ],
    # bad variant: cand_ready follows cfg_valid without waiting a cycle
    "tile_ready_early": [
        ("      cand_ready <= cfg_valid;", "      cand_ready <= 1'b1;"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
        sys.exit(f"usage: mutate.py {{{','.join(EDITS)}}} SOURCE OUTPUT")
    name, source, output = sys.argv[1:]
    text = open(source).read()
    for old, new in EDITS[name]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: {count} matches in {source} for {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"mutate.py: {name} applied to {source}")


if __name__ == "__main__":
    main()
