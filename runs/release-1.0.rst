release-1.0: clean build and sign-off of both levels
====================================================

Commit 5183c1a was cloned afresh, with ``build/`` linked to an empty folder and an empty home folder, and built
and signed off by one command, ``make signoff THREADS=8``. It synthesized and laid out the tile, signed it off
whole, laid out the top, wrote the hand-off views, signed off the top whole and ran the project's own checks of
the layouts. The layouts equal those from which ``runs/signoff.csv`` and ``views/`` were last written (the same
``final.def`` of both levels, byte for byte), so the record check compared every figure and the rebuilt check
every view. The run took 101 minutes, most of it the top's DRC with the extra rules.

Verdicts
--------

.. code-block:: text

   signoff 1.6d: tarpon_tile (block, ihp-sg13g2); logs in /var/cache/tarpon-sf/release-build/signoff/tarpon_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 7 s
   N/A   macros       the layout holds no macro
   PASS  structure    6 of 6 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  equiv        5 of 5 items passed, 115 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  crossings    4 of 4 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  corners      12 of 12 items passed, 246 s
   PASS  slack        42 of 42 items passed, 246 s
   PASS  routing      6 of 6 items passed, 317 s
   PASS  lvs          9 of 9 items passed, 346 s
   PASS  power        3 of 3 items passed, 409 s
   PASS  bench        15 of 15 items passed, 435 s
   PASS  exceptions   3 of 3 items passed, 469 s
   PASS  clocks       10 of 10 items passed, 469 s
   PASS  constrained  19 of 19 items passed, 469 s
   PASS  sdc          20 of 20 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  ir           2 of 2 items passed, 527 s
   PASS  rtl          6 of 6 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 602 s
   PASS  drc          3 of 3 items passed, 698 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: tarpon_sf (block, ihp-sg13g2); logs in /var/cache/tarpon-sf/release-build/signoff/tarpon_sf
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  rebuilt      3 of 3 items passed, 12 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  placement    3 of 3 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  coverage     9 of 9 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  crossings    10 of 10 items passed, 208 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  corners      12 of 12 items passed, 211 s
   PASS  slack        48 of 48 items passed, 212 s
   PASS  antenna      1 of 1 items passed, 230 s
   PASS  rtl          6 of 6 items passed, 404 s
   PASS  clocks       16 of 16 items passed, 458 s
   PASS  constrained  19 of 19 items passed, 458 s
   PASS  exceptions   3 of 3 items passed, 458 s
   PASS  sdc          23 of 23 items passed, 461 s
   PASS  gatesim      24 of 24 items passed, 498 s
   PASS  routing      6 of 6 items passed, 537 s
   PASS  macros       15 of 15 items passed, 537 s
   PASS  power        4 of 4 items passed, 543 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1089 s
   PASS  lvs          12 of 12 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 4987 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: lock, frozen, faults

The lock check had nothing to compare in this run (its N/A line is left out above), because no locked copy
stands beside a clone in the build cache. It compared both limits files and passed in the runs of ``top-07-trees`` made in the working checkout.
The DRC ran the kit's rules with the extra rules and without the density rules, and the block holds no metal or
active fill, so density stays open for the chip's assembly. The kit's antenna deck, made stricter so that a
driver joined only through a higher metal is not counted, was run by hand with KLayout on the merged GDS of this
build and found no marker (35 minutes).

The project's own checks that ``make signoff`` ran after the sign-off:

.. code-block:: text

   == check: placed tile against the floorplan and scan targets
   == check: routed tile against the same targets
   == check: the bad case was rejected, as it must be
   -- gate: every check passed
   -- gate: every check passed
   == gate: the bad case was rejected, as it must be
   -- clock report: PASS (build/tarpon_sf/reports/final.clock_check.rpt)
   == clock: the tightened run failed, as it must
   -- flat timing: func slow_1p08V_125C: WNS 0.925 ns, TNS 0.000 ns (0 ends), worst hold 0.200 ns, hold TNS 0.000 ns (0 ends)
   -- flat timing: PASS (build/tarpon_sf/reports/flat_func.rpt)
   -- flat timing: shift slow_1p08V_125C: WNS 4.122 ns, TNS 0.000 ns (0 ends), worst hold 0.200 ns, hold TNS 0.000 ns (0 ends)
   -- flat timing: PASS (build/tarpon_sf/reports/flat_shift.rpt)
   RESET CHECK PASS
   reset_check: the broken variant was rejected, as it must be
   -- views: PASS
   == handoff: the corrupted views were rejected, as they must be
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   scan_shift: the broken chain was rejected, as it must be

Hand-off
--------

``make signoff`` wrote the views with ``make handoff`` before the top's sign-off, whose rebuilt check found the
committed abstract and timing models equal to them. ``make handoff-check`` then passed and
``make handoff-check-bad`` rejected the five planted faults. The manifest:

.. code-block:: text

   tarpon_sf hand-off views, built from commit 5183c1a

   20df557503811f45ef0361db4b89d46b10f2117b499f4a79312614e80bae40d0  tarpon_sf.gds
   f112a0a4d1ae42a56d324635b79db4e18e68d896226084232d26577c508d84ff  tarpon_sf.lef
   169b67d0197c9ca0561dda400b86d4750b3a393f0ce0dbc4313d4c5d8560527d  tarpon_sf_slow_1p08V_125C.lib
   ac923b093e9871a56c27eddc65804aa4c7f8d20db43ba39fb31d8c926f323483  tarpon_sf_fast_1p32V_m40C.lib
   e8bbb2209787a7f0e60d17aa27c24ebca393319b55c3d413db5f33fafe6a4f63  tarpon_sf.v
   d4fbee2f3326061eeaa22f3faf6f063a1e331ca066a4edfbd68ddd5412476212  tarpon_sf_slow_1p08V_125C.spef
   21c3ce863649eee86a82c8e297370b487e0c1e28dd810d1e313a7c2684dba275  tarpon_sf_fast_1p32V_m40C.spef
   e81f92f645f2b6ba169a8f8dc1ca8f3ea35736aa8ef7bb07f100ce69a18711aa  tarpon_sf.func.sdc
   602d4d45a4c98bc0760d2acf74a824c03c65cbb1c2e5e1c3c04b2229f242f604  tarpon_sf.shift.sdc

Figures
-------

Every figure is from this build. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup
uncertainty, and hold at the fast corner (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - setup slack, slow corner
     - >= 0 at 8.3167 ns
     - tile +1.098 ns, top +0.927 ns; flat +0.925 ns
     - sign-off, flat timing
   * - hold slack, fast corner
     - >= 0
     - tile +0.076 ns, top +0.084 ns; flat +0.084 ns
     - sign-off, flat timing
   * - tracker loop after routing
     - positive, one cycle, no exception
     - +1.156 ns in each of ``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile3``
     - flat timing
   * - scan shift, flat
     - >= 0 at 40 ns
     - setup +4.122 ns (compute reset), hold +0.084 ns; ``scan_en`` setup +25.04 ns, hold +0.317 ns
     - flat timing
   * - clock insertion, whole domain
     - at most 5.1 ns
     - 2.184 ns
     - clock report
   * - clock insertion per tile instance
     - at most 5.1 ns
     - ``u_tile0`` 2.098, ``u_tile1`` 2.099, ``u_tile2`` 2.041, ``u_tile3`` 2.130 ns
     - clock report
   * - clock skew, whole domain with tiles and memories
     - at most 0.7 ns
     - 0.342 ns (1.843 to 2.184 ns)
     - clock report
   * - clock skew per tile instance
     - at most 0.7 ns
     - 0.099, 0.099, 0.100, 0.100 ns inside the tiles, each within 0.342 ns of the domain
     - clock report
   * - SRAM clock ahead of its read flops
     - 0 to 0.3 ns
     - 0.128 to 0.146 ns
     - clock report
   * - throughput
     - 4.0 candidates per cycle
     - 4.0
     - bench run ``workload``
   * - latency, tile entry to ``seg_data``
     - fixed, at most 15 cycles
     - 14 on every segment
     - bench
   * - static IR drop per rail
     - 3% (tile 1.0%, top 2.0%)
     - tile VDD 0.038%, VSS 0.032%; top VDD 0.182%, VSS 0.178%
     - sign-off
   * - cells per level
     - tile about 16,000, top about 12,000
     - tile 12,519 synthesized, 13,985 placed; top 18,868 synthesized, 30,267 placed
     - sign-off
   * - cells in total
     - about 76,000 placed
     - 68,944 synthesized, 86,207 placed
     - sign-off
   * - outline
     - about 2:1, at most 5,300,000 um2
     - 3,252.96 x 1,629.18 um, 5,299,657 um2
     - sign-off
   * - tile outline
     - at most 397,200 um2
     - 729.60 x 544.32 um, 397,136 um2
     - sign-off
   * - channels between tiles
     - at most 30 um
     - 29.76 um
     - floorplan
   * - tile utilization
     - 58% at the start
     - 57.8% at the floorplan, 62.4% after routing
     - tile flow

The planned trees of this build: at the top ``scan_en`` reaches 5,773 pins through 858 buffers (14,615 um2) in
13 levels and the compute reset 4,895 pins through 735 buffers (12,733 um2) in 13 levels, and in each tile
``scan_en`` reaches 1,892 pins through 272 buffers in 4 levels and ``rst_n`` 1,878 pins through 270 buffers in 4
levels. The reset's insertion is 2.340 ns at the top and 0.916, 1.011, 1.014 and 1.014 ns inside ``u_tile0`` to
``u_tile3``, its worst recovery slack +3.902 ns in functional mode and +4.122 ns in shift mode, and its worst
removal slack +0.170 ns, all flat.

Not done: ``signoff run --release`` was not run, since the pending list is empty. Nine mutants of the sign-off
draw survive, each with its reason in ``mutants-c3``.
