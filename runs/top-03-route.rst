top-03: routing, repairs on the routed top and GDS
=================================================

The top is routed in three stages. ``top-global-route`` puts an antenna diode by each tile input and by each gate
that a tile output drives (808 diodes), routes globally on Metal2 to Metal5 with 65% of Metal2, 50% of Metal3 and
15% of Metal4 and Metal5 held back, repairs timing on the global routes and repairs antennas. ``top-detail-route``
routes in detail. ``top-eco`` times the routed top on extracted wires, repairs what is left (nothing in this
run), fills the rows with plain fill cells and writes ``final.odb``, ``final.def``, ``final.v`` and the
parasitics of each corner. ``top-route`` stands for all three. TopMetal1 and TopMetal2 carry only the grid.

The tile's abstract carries antenna figures for every pin (gate areas on its inputs, diffusion areas on its
outputs), so the router's checks see the tile's side. The diodes were kept anyway, since they cost no timing and
hold each net safe should an abstract's figure be wrong.

Global routing was judged before detailed routing. It ended within the full capacity of every layer, with 678
gcell edges over the held-back capacity by 1,509 tracks, 1,173 of them on Metal2. The crowded places are the west
strip beside ``u_tile0`` (y = 400 to 600 um), where some histogram logic of lanes 0 and 1 was placed, and the
east strip beside the south-east corner of ``u_tile3``, where the 228 segment outputs turn to their pins::

   [INFO GRT-9010] 678 gcell edges exceed the adjusted capacity by 1509 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (3153.6, 446.4) (3182.4, 475.2) um: 116% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 3694135 um

Detailed routing was clean after its sixth pass (1,341, 47, 8, 7, 5, 0 violations), and no net broke an antenna
rule.

The first routed top missed hold by 42 ps at the fast corner, on the read address of ``u_hist1.u_sram`` (the
memory's hold time is 0.31 ns there). Hold had been repaired after the clock tree with a margin of 0.1 ns on
estimated wires, and 0.026 ns of it was left on the global routes, where only a miss was repaired. The global
routing stage now repairs hold back to the 0.1 ns margin whenever less is left. The repair stage on the routed
top was then tried once on a copy with a margin of 0.1 ns, to see that its path works: 903 hold buffers, 323
nets routed again, no violation, 15 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Routed, extracted
   * - WNS (ns, slow)
     - +0.833
     - +0.963
     - +0.960
     - +0.966
   * - TNS (ns)
     - 0
     - 0
     - 0
     - 0
   * - worst hold (ns)
     - -0.671 (ideal clock)
     - +0.095 (fast)
     - +0.100 (fast)
     - +0.039 (fast)
   * - rows filled by cells
     - 30.8%
     - 30.4%
     - 30.8%
     - 30.8%
   * - overflow, violations
     - 0 (trial route)
     -
     - 0
     - 0

The first routed top before the hold change read WNS +1.010 ns and worst hold -0.042 ns; after it, +0.966 ns
and +0.039 ns.

The GDS (``top-gds``) is the routed DEF streamed with the kit's cells, into which the two memories' GDS from the
kit and the tile's own ``final.gds`` are merged by name. The common stream script refuses any empty cell below
the top, and the kit's memory layouts hold empty leaf cells (``RM_IHPSG13_2P_BITKIT_16x2_CORNER`` and seven
more), so the top has a merge script of its own that checks only the cells placed in the top and refuses any cell
renamed on a clash. The merged GDS holds 300 cells below ``tarpon_sf``.

Stage times on 4 threads: clock tree 27 s, global routing 15 s, detailed routing 22 s, repairs and fill 10 s,
GDS 11 s. The picture of the routed top is ``top-route.png``.

The kit's antenna deck in its stricter form found no marker on the merged GDS (see ``top-05-signoff``).
