Run records
===========

Each row is a run that decided something. Slack figures are in ns at the slow corner (1.08 V, 125 C) with 5%
derates and 0.25 ns setup uncertainty; hold is at the fast corner once a clock tree exists and at the slow corner
with ideal clocks before it. Overflow is from global routing (a trial route at placement), and area is the
standard-cell area in um2 without the macros. The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - ``tile-01-sizing`` (HYPOTHESES 6)
     - 2026-12-21
     - tile
     - synthesis
     - +0.04 (estimate)
     -
     -
     -
     -
     - 164,503
     - 10,404
   * - ``tile-01-sizing`` (HYPOTHESES 8)
     - 2026-12-21
     - tile
     - placement
     - +0.873
     - 0
     - +0.291
     - 0
     -
     - 193,032 (synthesis)
     - 12,519
   * - ``tile-02-route``
     - 2026-12-21
     - tile
     - routing, GDS, views
     - +1.016
     - 0
     - +0.063
     - 0
     - 0 (router)
     - 235,660
     - 14,262
   * - ``tile-03-signoff``
     - 2026-12-21
     - tile
     - whole sign-off (open: functional checks)
     - +1.108
     - 0
     - +0.068
     - 0
     - 0
     - 235,660
     - 14,262
   * - ``tile-04-signoff-pass``
     - 2026-12-21
     - tile
     - sign-off, PASS
     - +1.108
     - 0
     - +0.068
     - 0
     - 0
     - 235,660
     - 14,262
   * - ``top-01-place``
     - 2026-12-21
     - top
     - placement
     - +0.838
     - 0
     - -0.678 (ideal clock)
     - 0
     -
     -
     - 18,868
   * - ``top-02-cts``
     - 2026-12-21
     - top
     - clock tree
     - +0.963
     - 0
     - +0.095
     -
     -
     - 589,074
     - 29,797
   * - ``top-03-route``
     - 2026-12-21
     - top
     - routing, GDS
     - +0.966
     - 0
     - +0.039
     - 0
     - 0 (router)
     - 595,522
     - 30,813
   * - ``top-04-reset`` (flat, shift mode)
     - 2026-12-21
     - top with tiles
     - flat timing
     - +0.620
     - 0
     - +0.059
     - 0
     - 0 (router)
     - 595,522
     - 30,813
   * - ``top-05-signoff``
     - 2026-12-21
     - top
     - whole sign-off (failed: crossings, mutants, levels, record)
     - +0.967
     - 0
     - +0.045
     - 0
     - 0
     - 595,522
     - 30,813
   * - ``top-06-signoff``
     - 2026-12-21
     - top
     - sign-off, FAIL on record only
     - +0.967
     - 0
     - +0.045
     - 0
     - 0
     - 595,522
     - 30,813
   * - ``top-07-trees`` (tile)
     - 2026-12-21
     - tile
     - routing, sign-off checks (record of new figures)
     - +1.114
     - 0
     - +0.076
     - 0
     - 0
     - 237,926
     - 13,985
   * - ``top-07-trees``
     - 2026-12-21
     - top
     - routing, sign-off checks without DRC and LVS
     - +0.932
     - 0
     - +0.048
     - 0
     - 0 (router)
     - 604,415
     - 29,944
   * - ``release-1.0`` (tile)
     - 2026-12-21
     - tile
     - clean build, whole sign-off: SIGNOFF PASS
     - +1.098
     - 0
     - +0.076
     - 0
     - 0
     - 237,926
     - 13,985
   * - ``release-1.0``
     - 2026-12-21
     - top
     - clean build, whole sign-off: SIGNOFF PASS, hand-off
     - +0.927
     - 0
     - +0.084
     - 0
     - 0
     - 607,924
     - 30,267
   * - ``release-1.1`` (tile)
     - 2026-12-21
     - tile
     - clean build with fill, whole sign-off with density rules: SIGNOFF PASS
     - +1.098 (+0.983 with fill)
     - 0
     - +0.076 (+0.072 with fill)
     - 0
     - 0
     - 237,926
     - 13,985
   * - ``release-1.1``
     - 2026-12-21
     - top
     - clean build with fill and decap cells, whole sign-off with density rules: SIGNOFF PASS, hand-off, project
       checks after the view check's fix
     - +0.894 (+0.696 with fill)
     - 0
     - +0.058 (+0.084 with fill)
     - 0
     - 0
     - 603,177
     - 29,878
   * - ``release-1.1b`` (in ``release-1.1``)
     - 2026-12-22
     - tile and top
     - clean build of ``v1.1``, whole sign-off of both levels with density rules: SIGNOFF PASS, every project
       check passed; figures as ``release-1.1``
     - +0.894 (+0.696 with fill)
     - 0
     - +0.058 (+0.084 with fill)
     - 0
     - 0
     - 603,177
     - 29,878
   * - ``top-08-clock-insertion``
     - 2026-12-21
     - top
     - clock tree of four pairings of placement and tile views (analysis, no flow change)
     - +0.922 (``release-1.1`` pairing, placement estimates)
     - 0
     - +0.096
     -
     -
     -
     -
   * - ``power-01-breakdown``
     - 2026-12-22
     - tile and top
     - power breakdown and load conditions of the ``release-1.1b`` layouts (analysis, no flow change)
     -
     -
     -
     -
     -
     -
     -
   * - ``tile-05-feed-points``
     - 2026-12-22
     - tile
     - IR check alone with the feed points from the top's strap rule, on the ``release-1.1`` tile
     -
     -
     -
     -
     -
     -
     -
   * - ``power-02-recovery``
     - 2026-12-22
     - tile
     - recovery stage, routed and filled, sign-off power and timing groups: 9.780 mW
     - +1.093
     - 0
     - +0.071
     - 0
     -
     -
     -
   * - ``top-09-clock-distribution``
     - 2026-12-22
     - top
     - planned trunk on the ``release-1.1`` placement and views, filled; flat timing; four pairings
     - +0.983 (flat, with fill)
     - 0
     - +0.087 (flat, with fill)
     - 0
     -
     -
     -
   * - ``release-1.2`` (tile)
     - 2026-12-22
     - tile
     - clean build of 59ca95f with fill, whole sign-off with density rules: SIGNOFF PASS, 9.761 mW
     - +1.015 (+0.923 with fill)
     - 0
     - +0.072 (+0.068 with fill)
     - 0
     - 0
     - 237,022
     - 14,069
   * - ``release-1.2``
     - 2026-12-22
     - top
     - clean build of 59ca95f, whole sign-off failed on the committed views alone; views from that build
       (6f2230b), whole sign-off again: SIGNOFF PASS with the power goal (74.60 mW), every project check passed
     - +1.001 (+0.934 with fill)
     - 0
     - +0.073 (+0.086 with fill)
     - 0
     - 0
     - 585,984
     - 29,376
   * - ``release-1.2b`` (in ``release-1.2``)
     - 2026-12-22
     - both
     - clean build of b29fbea (tag ``v1.2``) in one go: SIGNOFF PASS at both levels with the power goal
       (74.60 mW), every project check passed; the same figures as ``release-1.2``
     - +1.001 (+0.934 with fill)
     - 0
     - +0.073 (+0.086 with fill)
     - 0
     - 0
     - 585,984
     - 29,376
   * - ``top-10-trunk-stability``
     - 2026-12-22
     - top
     - clock tree stage on the four pairings of the release-1.2 and release-1.3 placements and tile views:
       insertion within 0.024 ns and skew within 0.049 ns on global routes
     -
     -
     -
     -
     -
     -
     -
   * - ``mutants-r13``
     - 2026-12-22
     - both
     - the sign-off draw of mutants again, proofs for five survivors, reasons for five that stay
     -
     -
     -
     -
     -
     -
     -
   * - ``release-1.3``
     - 2026-12-22
     - both
     - clean build of a05197e with spare cells: SIGNOFF PASS at both levels with the power goal (74.74 mW);
       two project checks fixed for the spares (2dc8291, f0d587d), then every project check passed
     - +1.000 (+0.931 with fill)
     - 0
     - +0.053 (+0.072 with fill)
     - 0
     - 0
     - 619,567
     - 31,519
   * - ``eco-01-rehearsal``
     - 2026-12-22
     - top
     - metal-only ECO of the control-bit change on the ``release-1.3`` top: frozen, electrical, DRC and LVS passed,
       base layers equal to the committed digest before and after, three bad copies rejected
     -
     -
     -
     -
     - 0
     - 619,567
     - 31,519
   * - ``release-1.3b`` (in ``release-1.3``)
     - 2026-12-22
     - both
     - clean build of f0d587d in one go: SIGNOFF PASS at both levels with the power goal (74.74 mW), every project
       check passed, the base layers equal to the committed digests; the same figures as ``release-1.3``
     - +1.000 (+0.931 with fill)
     - 0
     - +0.053 (+0.072 with fill)
     - 0
     - 0
     - 619,567
     - 31,519
   * - ``top-11-skew-trace``
     - 2026-12-22
     - top
     - release 1.2 and 1.3 rebuilt to the fill, then 1.3 without its spare gates and without any spare: the clk
       skew rise (0.406 to 0.481 ns) comes from the spare gates taken as tree sinks and the recovery's smaller
       leaves in front of clock gates
     -
     -
     -
     -
     -
     - 619,567
     - 31,519
   * - ``release-1.4``
     - 2026-12-23
     - both
     - clean build of 42874d9: tile, release 1.3 top and the lane-mask ECO on it, SIGNOFF PASS at ``tarpon_tile``,
       ``tarpon_sf`` and ``tarpon_sf.eco`` with the power goal (74.88 mW), base layers equal to the digests
       before and after the change, every project check passed
     - +1.000 (+0.931 with fill)
     - 0
     - +0.053 (+0.072 with fill)
     - 0
     - 0
     - 619,567
     - 31,519
   * - ``release-1.4r``
     - 2026-12-23
     - both
     - clean build of tag ``v1.4``: SIGNOFF PASS at ``tarpon_tile``, ``tarpon_sf`` and ``tarpon_sf.eco``, base
       layers equal to the digests before and after the change, every project check passed, the figures of
       ``release-1.4`` (record of ``release-2.0``)
     - +1.000
     - 0
     - +0.053
     - 0
     - 0
     - 619,567
     - 31,519
   * - ``top-12-spare-gates``
     - 2026-12-23
     - top
     - four development builds of the 2.0 top to the fill with the spare clock gates joined after the tree: at the
       nearest leaf 0.638 ns skew, through a buffer 0.418 ns, moved onto a branch 0.412 ns (kept)
     - +0.897 (sign-off)
     - 0
     - +0.035
     -
     - 0
     - 616,852
     - 31,033
   * - ``release-2.0``
     - 2026-12-23
     - both
     - clean build of 2d3861e: SIGNOFF PASS at both levels with the power goal (74.79 mW), every project check
       passed; its flat worst-path session found a shift-mode hold miss of -0.019 ns with fill, fixed in b744f63
     - +0.897 (+0.637 flat)
     - 0
     - +0.035 (-0.019 flat, shift)
     - 0
     - 0
     - 616,852
     - 31,033
   * - ``release-2.0b``
     - 2026-12-23
     - both
     - clean build of 138d253, the release: SIGNOFF PASS at ``tarpon_tile`` and ``tarpon_sf`` with the power goal
       (74.82 mW), both base layers equal to their digests, every project check passed
     - +0.795 (+0.610 flat)
     - 0
     - +0.091 (+0.104 flat)
     - 0
     - 0
     - 618,360
     - 31,257
   * - ``eco-02-rehearsal``
     - 2026-12-23
     - top
     - the control-bit change on the 2.0 base: frozen, electrical, slack, DRC and LVS passed, base layers equal to
       the digest after it, +0.056 mW before routing
     - +0.795
     - 0
     - +0.091
     - 0
     - 0
     - 618,360
     - 31,257
   * - ``eco-03-both-parts``
     - 2026-12-23
     - top
     - the control-bit change in a copy of release 2.0's clean build and on the Tarpon-SF-SP base, its crossing declared:
       every check passed on Tarpon-SF, the copy without the entry failed on both; the derivative failed
       electrical on its base's bank clock roots (fanout 10)
     - +0.795
     - 0
     - +0.091
     - 0
     - 0
     - 618,360
     - 31,257
   * - ``sp-01-first-layouts``
     - 2026-12-23
     - Tarpon-SF-SP top
     - filled layout, views and digest in the development build; fast-corner-alone hold repair tried (-3.71
       routed) and off; clock skew 0.449 ns; sign-off fails electrical and clocks (slews), 73.333 mW
     - +0.319
     - 0
     - +0.094
     - 0
     - 0
     - 637,480
     - 31,708
   * - ``sp-02-routed-repairs``
     - 2026-12-24
     - Tarpon-SF-SP top
     - filled layout, views and digest in the development build; routed slew and load repair in rounds (bank
       address slew mended); clock slew at three pins mended by bank-edge leaf groups (110.87 ps); 73.745 mW
     - +0.799
     - 0
     - +0.019
     - 0
     - 0
     - 642,052
     - 32,042
