top-01: first placement of the top
==================================

The top synthesized with the tile as a black box to 18,868 cells (1,302 buffers, 5,649 registers), macros aside.
The plan's estimate for the top's own logic is about 12,000; the histograms' 256-bit valid and pending vectors
with their update logic (about 2,900 cells a lane) and the FIFOs' data registers make up most of the difference.
The locked cell limit of 24,000 holds.

The die is 3,252.96 x 1,629.18 um (2.00 to 1). Its width is the 160 um west strip, four columns at a pitch of
759.36 um (tile 729.60 um and a 29.76 um channel) and an 80 um east strip. The stack of FIFO band, tile and south
band needs about 1,370 um, and 256 um was added to the bands to reach the 2:1 outline, so the standard cells fill
only 31% of the rows. The twelve SRAMs and four tiles are placed by query: FIFO high words R0 above, low words MX
below, histogram SRAMs MX at the south edge, pins facing the logic bands.

With ideal clocks the placed top has::

    -- place: WNS 0.838 ns, TNS 0.000 ns, worst hold -0.678 ns, utilization 195.1%
    -- place: standard cells fill 30.8% of the rows
    -- place: 0 crowded places at global routing (reports/place.route_map.rpt)

The utilization figure counts the macros against the rows left after the macro cuts; the row fill is the
meaningful figure. Hold is not repaired before the clock tree. The worst setup path is the FIFO read data from the
512x32 SRAM to its capture flop (+0.84 ns), which will lose the SRAM's early clock and the skew once the tree is
built. ``scan_en`` reaches 5,769 pins through 1,038 buffers in 24 levels, which is far more than a fanout-8 tree
needs and is to be rebuilt as a tree.
