tile-01: sizing parameter and first placement of the tile
=========================================================

The first synthesis of ``tarpon_tile`` at the slow corner, with every register kept and the instantiated clock
gates in place, gave 10,404 cells (10,248 without buffers, 1,681 registers, 164,503 um2) at ``HYPOTHESES`` = 6.
The plan's estimate is about 16,000. Each hypothesis lane adds about 1,050 cells in this synthesis, so the
allowed range of 4 to 8 reaches at most about 12,500. ``HYPOTHESES`` was therefore set to 8, the value nearest
16,000, and the tile synthesized to 12,519 cells (12,297 without buffers, 1,878 registers, 193,032 um2).

The tile stays about 22% under the estimate with the parameter set. The cause is the lanes' arithmetic: the scaled
residuals are always even, so each lane squares 7-bit magnitudes, and the shared terms C and E leave each lane
with one subtraction a layer. Nothing was padded and no function was cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - HYPOTHESES 6
     - HYPOTHESES 8
   * - cells
     - 10,404
     - 12,519
   * - cells without buffers
     - 10,248
     - 12,297
   * - registers
     - 1,681
     - 1,878
   * - cell area (um2)
     - 164,503
     - 193,032

Placement
---------

The tile's width is fixed by the top's column pitch less the 30 um channel, 729.60 um, and its height follows
from the cell area with scan flops at 58%: core 720.00 x 529.20 um, die 729.60 x 544.32 um, 57.8% at the
floorplan and 59.7% after placement. A square tile of the same area (about 600 um wide) would have left channels
of about 160 um between tiles in the columns that the FIFO SRAMs set.

With ideal clocks, 5% derates and 0.25 ns uncertainty the placed tile has::

    -- place: WNS 0.873 ns, TNS 0.000 ns, worst hold 0.291 ns, utilization 59.7%
    -- place: tracker loop slack 1.005 ns over 16 registers

The tracker loop (``u_tracker.timing_q`` to itself) has 1.005 ns of slack, and the worst paths run from the
registered shift setting through the shifter, the carry-save row and the adder into ``timing_q``. A trial global
route found no overflow.
