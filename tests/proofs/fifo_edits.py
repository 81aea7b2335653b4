#!/usr/bin/env python3
# Source edits for the single-port FIFO proof

import mutate

mutate.EDITS.update({
    # bad variant: the waiting entry is written even when its bank is read
    "fifo_write_on_read": [
        ("    assign bank_write[bank] = pending_q[bank] & ~bank_read[bank];",
         "    assign bank_write[bank] = pending_q[bank];"),
    ],
})

if __name__ == "__main__":
    mutate.main()
