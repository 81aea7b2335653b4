top-05: first whole sign-off of the top
=======================================

The routed top was judged by a whole sign-off run (``signoff/tarpon_sf.toml``, 4 cores, 82 minutes, most of it
in the kit's extra DRC rules, the bench's gate-level runs and the mutants). The tile is a hardened block with the
views, GDS and sign-off report of its own flow, and the twelve memories are the kit's.

The supply is fed where the chip's grid would join the block. The block's TopMetal1 and TopMetal2 straps run to
the die's edge and on into the chip's grid, so the feed points stand at both ends of every strap, 194 on VDD and
196 on VSS. The static drop at the block's own power (79 mW, 58 mW of it in the tiles and memories) is then
2.2 mV, 0.19% against the top's share of 2.0%. It stays small because the TopMetal1 and TopMetal2 mesh has
50 um pitch both ways. A block fed at a few pads would read more.

A partial run of the timing and layout groups on the layout before it had failed one item,
``electrical:port_buffers``: eight AHB inputs (``ahb_haddr[12]``, ``ahb_haddr[4]``, ``ahb_hwdata[11]`` and
more) met logic with no buffer. Timing repair had taken out their port buffers, two of them already at
placement. The placement stage now holds each port's own net once ``buffer_ports`` has run, so that every buffer
stays, and only ``scan_en`` and ``test_mode``, which both modes hold constant, have none. The whole run passed
that item.

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 150 s
           fail unlisted/func: 128 crossings with no [[crossing]] entry: u_hist0.rsp_data_q[9] (clk) to u_control.u_ahb_slave.hrdata_q[9] (hclk), ...
           fail qualified/*u_hist_link.response_q: *u_hist_link.response_q: matches no crossing that an earlier entry has not taken
   FAIL  mutants      1 of 2 items passed, 4370 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 4899 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tarpon_tile: build/signoff/tarpon_tile/report.json says OPEN, but changed since: rtl/tarpon_control_config_link.sv, rtl/tarpon_hist.sv
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tarpon_sf (not signed off): 27 passed; failed: mutants, crossings, levels, record

The crossing entry named the holding register of the old histogram link. The RTL now lets ``hclk`` take the
count straight from each lane's answer register ``u_hist*.rsp_data_q``, which holds until the next command, so
the entry names that register now. The other three failures were not the top's. The mutants were run against
a bench from before four more of them were caught, the tile's run was made before two RTL files changed, and the
top had no row in ``runs/signoff.csv`` yet. Runs of single checks on the same layout then passed every one:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 63 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   FAIL  levels       1 of 2 items passed, 10 s
           fail pending/*: nothing fails under the pending row tarpon_sf:levels: remove the row
   FAIL  mutants      2 of 3 items passed, 543 s
           fail pending/*: nothing fails under the pending row tarpon_sf:mutants: remove the row

Both pending rows were then taken out, and the top has none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - The flow's own
   * - setup slack (slow, func)
     - +0.967 ns
     - +0.966 ns
   * - hold slack (fast, func)
     - +0.045 ns
     - +0.039 ns
   * - setup slack (slow, shift)
     - +1.550 ns
     - +0.620 ns (flat)
   * - clock latency, skew of the top's registers
     - 2.494 ns, 0.320 ns
     - 2.421 ns mean, 0.287 ns
   * - port registers from the mean
     - 0.167 ns
     - 0.166 ns
   * - router violations, DRC markers
     - 0, 0
     - 0
   * - IR drop
     - 0.19%
     -
   * - cells, cell area
     - 30,813, 595,522 um2
     - 30,813, 595,522 um2

The shift mode's slack differs because sign-off times each tile by its model, which credits the tile's clock
latency against the reset bound (see ``top-04-reset``). Flat timing is not judged by sign-off, so
``make top-flat-timing`` stands for it.

Sign-off's antenna check reads the LEF figures only. The kit's antenna deck, made stricter so that it counts no
driver that only a higher metal joins, was run once by hand on the merged GDS, tiles and all (23 minutes on 4
threads), and found no marker.
