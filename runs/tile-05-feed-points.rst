tile-05: the tile's supply feed points from the top's grid
==========================================================

The tile's IR check feeds its grid at the points of ``[power] sources`` in ``signoff/tarpon_tile.toml``. In
release 1.1 these stood 50 um apart, where release 1.0's TopMetal1 straps crossed the tile, although the top's
TopMetal1 straps have stood 47.46 um apart (23.73 um between a VDD and a VSS strap) since release 1.1. Most
points therefore lay where no strap of the top lands. This run writes the points from the top's grid and
checks the tile's IR drop again on the release-1.1 tile layout. No layout stage was run.

Feed points
-----------

``scripts/tile_power_sources.py`` places a feed point at every crossing of a top TopMetal1 strap with a tile
Metal5 strap of the same net. By default the top's straps are taken from the rule that the top's grid script
uses: the strap lanes of ``flow/common/straps.tcl``, the tile columns of the top's floorplan settings, and a
grid that starts with a VSS strap at its offset, as the grid generator does unless told otherwise. The rule is
used rather than the top's final DEF because ``make signoff`` signs off the tile before it builds the top, so
the tile's file must not depend on a later top layout. With ``--top-def`` the same script reads the straps,
the tile instances and the Metal5 to TopMetal1 vias from a top DEF instead. This is how the committed points
are checked against a built top.

A lane is one of the tile's TopMetal1 strap lanes, as the tile's floorplan keeps them free of fill: 9.2 um
wide, centred on x = 11.865 + 23.73 n um in the tile's own coordinates. The 729.6 um wide tile has 31 lanes
(n = 0 to 30). Each lane of each tile instance must hold a strap of the top, and the script fails if a lane
holds none or holds straps of both nets. A strap over a tile outside a lane stops it too.
Where the four instances differ, only the crossings that every instance has are written, so the tile is
analysed with the feed of its worst-served instance. In DEF mode a crossing without a via is left out in the
same way. For release 1.1 the four instances are identical, because the column pitch (759.36 um) is 32 lane
periods.

.. code-block:: text

   -- tile power sources: grid of build/tarpon_sf/final.def, 141 TopMetal1 straps over 4 tiles
   -- tile power sources: u_tile0, 31 of 31 lanes held, 160 VDD and 165 VSS crossings
   -- tile power sources: 160 VDD and 165 VSS feed points common to every tile
   -- tile power sources: signoff/tarpon_tile.toml holds exactly these points

``make tile-sources`` writes the points, and ``make tile-sources-check`` compares the committed points with
those of the rule and of the built top. It then runs the bad case ``tests/cases/bad_power_sources/top.def``, a
cut of the release-1.1 top with its tiles, TopMetal1 straps and vias, but without the VSS strap at
x = 1904.475 um. The check fails unless that case is refused:

.. code-block:: text

   -- tile power sources: u_tile2, 30 of 31 lanes held, 160 VDD and 154 VSS crossings
   -- tile power sources: no TopMetal1 strap over lane 9 (x = 225.435 um) of u_tile2
   -- tile power sources: FAIL, the top's grid leaves 1 of the tiles' lanes unfed
   == sources: the bad grid was refused, as it must be

Two more cases were tried by hand and were not committed. Top settings with a 30.5 um tile channel put the
straps 0.48 um off the lanes of the second column, and the script stopped ("VDD TopMetal1 strap at x = 931.545 um,
11.385 um in column 1, is off the tile's strap lanes"). A configuration with one point removed failed the comparison.

IR drop
-------

The IR check was run alone (``signoff run signoff/tarpon_tile.toml --only ir -j 4``) on the release-1.1 tile
layout, at the same workload power of 10.1 mW.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 230 s
           note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 165 points of power.sources

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.1`` (50 um points)
     - This run (grid crossings)
   * - feed points, VDD and VSS
     - 150 and 154
     - 160 and 165
   * - VDD drop
     - 0.0382% (0.458 mV)
     - 0.0372% (0.446 mV)
   * - VSS drop
     - 0.0318% (0.381 mV)
     - 0.0331% (0.397 mV)
   * - largest segment current, VDD and VSS
     - 96.5 and 71.9 uA
     - 97.6 and 73.2 uA
   * - largest Metal5 current, VDD and VSS
     - 80.4 and 65.9 uA (0.037 and 0.030 mA/um)
     - 91.1 and 63.2 uA (0.041 and 0.029 mA/um)
   * - largest Metal1 rail current, VDD and VSS
     - 19.1 and 23.6 uA (0.043 and 0.054 mA/um)
     - 18.3 and 23.2 uA (0.042 and 0.053 mA/um)

The worst points did not move (VDD at ``_20590_`` near (13.5, 34.4), VSS at ``_18144_`` near (457.7, 227.1)). The
drop is set mostly by the path from the nearest Metal4 strap down to the cell rails, so moving the feed points
along the Metal5 straps changes it by less than 0.002% of the supply. The finding therefore changed where the tile is fed
more than how much it drops. The limit is 1%.

Unchecked
---------

- The current densities come from the solver's segment currents (``ir/VDD.current.csv`` and
  ``ir/VSS.current.csv``), divided by the drawn widths (0.44 um rails, 2.2 um straps). They were not compared
  with the kit's electromigration limits, which neither the project nor the sign-off holds.
- The rule mode repeats the floorplan's column arithmetic and assumes that the grid starts with VSS. Only the
  comparison with a built top, which comes after the tile's sign-off, confirms both.
- DEF mode handles tiles in orientation N only, and stops on any other orientation.
- The top's own IR check feeds the whole die at its edges and does not read the tile's points, so it is
  unchanged by this run and was not rerun.
