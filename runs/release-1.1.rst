release-1.1: fill, density, plain constraints, four timing models and the fabric reset tree
===========================================================================================

Commit a939e9e was cloned afresh beside the locked limits, with ``build/`` linked to an empty folder and an
empty home folder, and built and signed off by one command, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
It synthesized and laid out the tile, filled it and signed it off whole, laid out and filled the top, wrote the
hand-off views, signed off the top whole and ran the project's own checks. Both sign-off configurations now run
the kit's density rules. The record flag wrote the runs' figures into ``runs/signoff.csv``, which is committed
with this record. The run took 122 minutes. The RTL is unchanged (d18547e).

The run ended with exit status 2 in the project's checks after both sign-offs had passed: the view check failed
on 4,310 port comparisons, for two reasons that the fill and the new layout brought out. The plain hand-off SDC
had been resolved on the routed top with each tile as its model, as the block's sign-off times it, but was
compared with the project's file on the flat block, where the helper's mean clock arrival also counts the tiles'
registers, and every ``clk`` port moved by up to 88 ps. The flat sessions also read each tile's parasitics from
its sign-off run, whose extraction leaves the fill out, while the models carry it, so ``rst_n`` and ``scan_en``
differed by up to 51 ps in the shift models. Commit 7080e2b compares the two SDCs on the routed top with the tile
models and gives the flat sessions the tile's own parasitics with its fill. It changes no input of the layouts or
of the sign-off. On the same build, with that commit checked out, every project check of ``make signoff`` was run
again and passed (below). The tagged commit, which holds 7080e2b, was then built and signed off whole from a
clean clone (next section).

Whole clean build of the tagged commit
--------------------------------------

The tagged commit ``v1.1`` (8c4afb9, which holds 7080e2b) was then cloned afresh beside the locked limits and
built and signed off in the same way, with ``build/`` linked to an empty folder, an empty home folder and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It ended with exit status 0 after 124 minutes: SIGNOFF PASS at
both levels with the lock check and the density rules, and every project check of ``make signoff`` passed in
the same run. Every layout stage gave the same results as on a939e9e (the top's clock tree stage, for one, the
same tree to the picosecond), every figure in the sections below was found again, and ``runs/signoff.csv`` was
rewritten unchanged. This is run ``release-1.1b``:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s           (tarpon_sf)
   PASS  rebuilt      5 of 5 items passed, 15 s
   PASS  lvs          12 of 12 items passed, 1483 s
   PASS  drc          3 of 3 items passed, 4688 s
   figures: ... power_mw=78.899 period_ns=8.3167 setup_slack_ns=0.8942 hold_slack_ns=0.057952 timed_endpoints=42012 ...
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record
   density.log (tarpon_sf): Activ Density % = 37.46%  [Min = 35.00%,  Max = 55.00%]; density.lyrdb: no item
   -- clock report: PASS
   -- flat timing: func slow_1p08V_125C: WNS 0.696 ns, ...; func fast_1p32V_m40C: ... worst hold 0.084 ns
   -- flat timing: shift slow_1p08V_125C: WNS 3.923 ns, ...; shift fast_1p32V_m40C: ... worst hold 0.084 ns
   RESET CHECK PASS; reset_check: the broken variant was rejected, as it must be
   -- views: PASS
   == handoff: the corrupted views and constraints were rejected, as they must be
   == fill: the bad fill was refused, as it must be
   == lanes: the moved grid was rejected, as it must be
   SCAN SHIFT PASS (tile, top); scan_shift: the broken chain was rejected, as it must be

The verdicts of the first run, on a939e9e, follow.

Verdicts
--------

.. code-block:: text

   signoff 1.6d: tarpon_tile (block, ihp-sg13g2); logs in /var/cache/tarpon-sf/release11-build/signoff/tarpon_tile
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   N/A   macros       the layout holds no macro
   PASS  structure    6 of 6 items passed, 23 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  equiv        5 of 5 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  crossings    4 of 4 items passed, 84 s
   PASS  bench        15 of 15 items passed, 89 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  corners      12 of 12 items passed, 197 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  power        3 of 3 items passed, 261 s
   PASS  exceptions   3 of 3 items passed, 324 s
   PASS  clocks       10 of 10 items passed, 324 s
   PASS  constrained  19 of 19 items passed, 324 s
   PASS  sdc          20 of 20 items passed, 325 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  lvs          9 of 9 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 415 s
   PASS  ir           2 of 2 items passed, 428 s
   PASS  rtl          6 of 6 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 489 s
   PASS  drc          3 of 3 items passed, 524 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. code-block:: text

   signoff 1.6d: tarpon_sf (block, ihp-sg13g2); logs in /var/cache/tarpon-sf/release11-build/signoff/tarpon_sf
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  crossings    10 of 10 items passed, 102 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        48 of 48 items passed, 155 s
   PASS  corners      12 of 12 items passed, 157 s
   PASS  rtl          6 of 6 items passed, 164 s
   PASS  coverage     9 of 9 items passed, 187 s
   PASS  power        4 of 4 items passed, 207 s
   PASS  gatesim      24 of 24 items passed, 272 s
   PASS  macros       15 of 15 items passed, 298 s
   PASS  clocks       16 of 16 items passed, 314 s
   PASS  exceptions   3 of 3 items passed, 314 s
   PASS  constrained  19 of 19 items passed, 314 s
   PASS  sdc          23 of 23 items passed, 318 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  lvs          12 of 12 items passed, 1059 s
   PASS  routing      6 of 6 items passed, 1319 s
   PASS  mutants      2 of 2 items passed, 1648 s
   PASS  drc          3 of 3 items passed, 5208 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record


How the fill came about
-----------------------

Before fill, the tile's global density was 29.1% on Metal1, 8.5% on Metal2, 9.5% on Metal3, 13.9% on Metal4,
11.3% on Metal5 and 0% on both TopMetal layers, against the kit's minimum of 35% (25% on the TopMetal layers).
Four ways of filling were tried on the tile, each measured with the kit's density deck.

.. list-table::
   :header-rows: 1

   * - Fill of the tile
     - Metal2 density
     - Outcome
   * - the router's fill command with the platform's fill rules (2 x 5 um shapes, 1.2 um apart, 1.0 um from
       metal)
     - 12.6%
     - Metal1 to Metal5 under 35%
   * - the kit's fill script (1 and 3.5 um squares)
     - 12.7%
     - Metal1 to Metal5 under 35%
   * - the router's fill command with shapes of 1 to 5 um, 0.45 um from metal and from each other
     - 31.9%
     - Metal2 under 35%, all else met. A second pass with other sizes added 0.1%, since the shapes stand on one
       grid for the whole die and miss most gaps between wires.
   * - the project's fill script, ``flow/common/fill.py``: shapes fitted to each free column between wires
     - 39.1%
     - every layer met, taken

The first version of the project's script stretched blocked areas with a one-sided sizing that left 20,881
Metal2 shapes closer than 0.42 um to a wire, which the kit's deck reported as M2Fil.c. Blocked slabs are now
widened to full columns one by one, and every shape is held to the kit's fill rules before the file is written.
A run with 0.30 um to metal is refused (``make fill-check-bad``). The first measure of drawn Metal1 came from
inserting shape iterators into a region, which counted 40% where the deck counts 29%; regions are now built from
the iterators directly and agree with the deck on every layer.

The top's straps cross the tiles, so a tile that fills TopMetal1 and TopMetal2 must keep them free. The tile
keeps lanes 9.2 um wide, and the top's TopMetal1 pitch went from 50 um to 47.46 um, a sixteenth of the tiles'
column pitch, so that every tile sees its lanes in the same places. The grid generator cuts every strap across
a block with any obstruction on the strap's layer, so the top's flow reads the tile's abstract without its
TopMetal obstructions, and the floorplan stops if a strap over a tile misses its lane (``make
lanes-check-bad``, a grid moved by 1 um). Sign-off reads the whole abstract.

The top's Activ was 34.7% before fill against the kit's 35%. The kit's fill script, run on the top without its
macros and with a seal ring outside the outline, since it fills only inside one, added 0.09% where it found
room, because its fixed grid fits few squares into the 4.8 um halos. Clearing the rows along the tiles' pin
edges and widening the halos to 9.6 um gave it room for 0.34%, but the plain fill cells removed with those rows
held Activ too, and the die fell to 34.72%. The rows were restored, and decap cells now fill the gaps of the
top's rows before detailed routing, with six sites left free beside every cell for the repairs. That raised
Activ to 37.37% before the kit's fill and 37.46% (kit deck) after it.

Fill, before and after
----------------------

Global density, from the kit's density deck, of each level without any fill and as signed off:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's range
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Activ
     - 35 to 55%
     - 35.77%
     - 35.77%
     - 37.37%
     - 37.46%
   * - GatPoly
     - at least 15%
     - 21.61%
     - 21.61%
     - 23.48%
     - 23.54%
   * - Metal1
     - 35 to 60%
     - 29.06%
     - 44.43%
     - 34.45%
     - 42.38%
   * - Metal2
     - 35 to 60%
     - 8.47%
     - 39.07%
     - 16.95%
     - 44.48%
   * - Metal3
     - 35 to 60%
     - 9.51%
     - 44.93%
     - 20.22%
     - 43.63%
   * - Metal4
     - 35 to 60%
     - 13.90%
     - 47.73%
     - 20.67%
     - 39.79%
   * - Metal5
     - 35 to 60%
     - 11.29%
     - 53.90%
     - 16.90%
     - 43.22%
   * - TopMetal1
     - 25 to 70%
     - 0%
     - 35.27%
     - 12.73%
     - 44.50%
   * - TopMetal2
     - 25 to 70%
     - 0%
     - 37.23%
     - 11.97%
     - 46.00%

"Before" is each level's routed GDS with no fill at any level (the top with its decap cells and the unfilled
tiles), measured by hand with the kit's density deck; "after" is the sign-off's density run. Before fill the top
broke M1.j to M5.j, TM1.c, TM2.c and the 800 um window rules M2Fil.h to M5Fil.h; after it, the density run
reports no marker at either level. The top's metal fill has 680,730 shapes, the tile's 101,127, and the kit's
script added 424 Activ and 436 GatPoly shapes to the top (4,901 and 3,052 um2), leaving out 153 and 141 that
would have lain over a cell.

.. code-block:: text

   Activ      Density % = 37.46%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 42.38%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 44.48%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 44.50%  [Min = 25.00%,  Max = 70.00%]
   PASS  drc          3 of 3 items passed, 5208 s

Timing with and without fill
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup without fill
     - Setup with fill
     - Hold without fill
     - Hold with fill
     - Sign-off (fill not extracted)
   * - ``tarpon_tile``
     - +1.006 ns
     - +0.983 ns
     - +0.066 ns
     - +0.072 ns
     - +1.098 / +0.076 ns
   * - ``tarpon_sf``
     - +0.844 ns
     - +0.696 ns
     - +0.080 ns
     - +0.084 ns
     - +0.894 / +0.058 ns

"Without" and "with" come from the flow's own extraction of each level before and after its fill stage (the
tile's ``route`` and ``fill`` stages, the top's ``eco`` and ``fill`` stages), which sees the fill in the
database. The sign-off command extracts the layout afresh and leaves the fill out: its tile slack equals that
of ``release-1.0``, whose tile had no fill, to the picosecond. Flat timing with both levels' own parasitics
and fill gives +0.696 ns of setup and +0.084 ns of hold in the functional mode, and +1.041 ns on the tracker
loop of every tile (was +1.156 ns without fill).

The GatPoly and Activ fill is in the GDS only. ``make top-fill-coupling`` bounds what the GatPoly fill adds to
the top's wires, with 0.3 um of poly under every wire over it and no shielding: at most 0.041 fF on any signal
net (``_00454_``), 15.1 fF in all of which 14.6 fF on VSS.

Own checks
----------

Each ran on the release build, with commit 7080e2b checked out, and passed (exit status 0, 5 minutes).

- floorplan and scan check of the placed and routed tile, and its bad case rejected
- gate check of the placed tile, and its bad constraint file rejected
- clock report: insertion 2.848 ns, skew 0.371 ns over the domain with tiles and memories, each tile 0.099 to
  0.100 ns inside, SRAM clock 0.134 to 0.242 ns ahead of its read flops; the tightened run failed as it must
- flat timing, functional: setup +0.696 ns, hold +0.084 ns, tracker loop +1.041 ns in each tile; fabric reset
  396 ends, insertion 0.849 ns, recovery +5.832 ns, removal +0.287 ns; compute reset recovery at least
  +3.772 ns, removal at least +0.176 ns
- flat timing, shift: setup +3.923 ns, hold +0.084 ns; ``scan_en`` setup at least +24.78 ns, hold at least
  +0.290 ns; fabric reset recovery +28.499 ns, removal +0.287 ns
- four-state reset check, and its broken variant rejected
- view check: models against flat timing within 5.9 ps, hand-off SDC against the project's file within
  0.9 ps, both SDCs plain; the stale tile run, the five planted faults of the views and models and the SDC that
  still sources the helper were all rejected
- fill check: a fill 0.30 um from metal refused (75,873 Metal1 shapes); strap lanes: a grid moved 1 um
  stopped the floorplan; GatPoly fill bound 0.041 fF
- scan shift of the tile and of the top, every chain at its length, and the broken chain rejected

The first run of the view check, on a939e9e, failed as told above; its tables are kept with the build.

Figures against the limits
--------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``release-1.1``
   * - setup slack
     - >= 0
     - tile +1.098 ns, top +0.894 ns (sign-off); +0.983 and +0.696 ns with fill (flow); flat +0.696 ns
   * - hold slack
     - >= 0
     - tile +0.076 ns, top +0.058 ns (sign-off); +0.072 and +0.084 ns with fill (flow); flat +0.084 ns
   * - tracker loop
     - positive, one cycle
     - +1.041 ns in every tile
   * - clock insertion, skew
     - 5.1 ns, 0.7 ns
     - 2.848 ns, 0.371 ns
   * - static IR drop
     - tile 1.0%, top 2.0%
     - tile 0.038% VDD, 0.032% VSS; top 0.184% VDD, 0.162% VSS
   * - density
     - the kit's rules
     - no marker at either level
   * - die area
     - 5,300,000 um2 top, 397,200 um2 tile
     - 5,299,657 and 397,136 um2
   * - cells
     - 24,000 top (synthesized)
     - 18,868 top, 12,519 tile synthesized; 29,878 and 13,985 placed without fill and decap cells
   * - power at the workload
     - none
     - 78.9 mW, tile 10.1 mW

Open
----

- The sign-off command's extraction leaves the metal fill out. Slack with the fill comes from the flow's
  extraction and the flat timing, and the limits hold there.
- The Activ and GatPoly fill is in the GDS only, bounded rather than extracted.
- The clock insertion of the top grew from 2.184 to 2.848 ns at the clock tree stage. After this release,
  run ``top-08-clock-insertion`` traced it to the tree builder's deeper topology (6 to 13 levels became 9 to
  17); no other tree was tried.
- The strict antenna deck, run by hand on the hand-off GDS, found no marker (27 minutes); it is not a make
  target.
- Nine mutants of the sign-off draw survive, as in ``mutants-c3``.

After the release
-----------------

Commit adb5040 holds the tile chain ports 0 to 15 and the models' clock tree arcs to 20 ps against flat timing,
as the other ports, instead of 75 ps, and adds a tile chain port 0.03 ns late to the bad case. ``make
handoff-check-bad`` on the release build with that check passed with the good views (worst chain port 5.9 ps)
and rejected the corrupted ones, among them ``scan_out[5]`` in the shift slow model (setup -0.036 ns, hold
+0.026 ns against flat timing). No whole clean build of adb5040 was made.

