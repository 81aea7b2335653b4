top-10: stability of the planned clk trunk on the release-1.3 placement
=======================================================================

The top's ``clk`` is distributed by the planned trunk of run ``top-09-clock-distribution`` (section
"Distribution"), with the tree builder below the taps and pads of ``sg13g2_buf_2`` in front of each tap, trimmed
on global routes at the slow corner. Release 1.3 places spare cells after global placement (145 groups with 10
spare clock gates and 2,204 cells at the top, commit 5e72a3e) and plans the ``scan_en`` tree again, so the
placement that the clock tree stage starts from has moved. This run repeats the stability check of run
``top-09``, section "Stability of the script that ships", on that placement.

Method
------

The four pairings are the placement of the ``release-1.2`` build or of the release-1.3 development build, each
with the tile views of either build. The committed clock tree stage (``flow/top/cts.tcl`` and
``flow/top/clock_trunk.tcl`` of commit d19b53a) was run on each placed database in a scratch folder, by the
layout command of ``make top-cts``, so placement was not run again. The two pairings with their own build's views
reproduced the progress lines of those builds' clock tree logs exactly.

Each result was read with the clock report (``flow/top/clock_report.tcl``), once on placement estimates and once
on global routes. For the global routes a scratch script, not committed, routes the clock tree database globally
with the stage's layer adjustments and writes the estimate as SPEF. Figures are at the slow corner, with the
tiles' registers and the memory clock pins included.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - Tile views
     - Insertion and skew, placement estimates
     - Insertion and skew, global routes
     - Pads
   * - ``release-1.2``
     - ``release-1.2``
     - 2.590 and 0.412 ns
     - 2.226 and 0.354 ns
     - 15
   * - ``release-1.2``
     - release 1.3
     - 2.590 and 0.479 ns
     - 2.206 and 0.403 ns
     - 14
   * - release 1.3
     - ``release-1.2``
     - 2.608 and 0.415 ns
     - 2.225 and 0.356 ns
     - 14
   * - release 1.3
     - release 1.3
     - 2.607 and 0.413 ns
     - 2.230 and 0.354 ns
     - 13

The spread over the four pairings is well inside the 0.1 ns aimed at, on both kinds of wire:

.. list-table::
   :header-rows: 1

   * - Spread
     - ``top-09``, releases 1.0 and 1.1
     - this run, releases 1.2 and 1.3
   * - insertion, placement estimates
     - 0.058 ns
     - 0.018 ns
   * - skew, placement estimates
     - 0.054 ns
     - 0.067 ns
   * - insertion, global routes
     - 0.112 ns
     - 0.024 ns
   * - skew, global routes
     - 0.115 ns
     - 0.049 ns

The new placement alone moves the insertion on global routes by 1 ps with the ``release-1.2`` views and by 24 ps
with the release-1.3 views. The tree builder splits other taps on it (``south0``, ``south2`` with 28 loads and
``south3``, against ``south0``, ``south1`` and ``south3`` with 27 loads), and the ten spare clock gates add ten
planned trees (126 against 116). No clock edge reaches the spare flops, and both the trim and the report leave
them out.

Most of what spread remains comes from the tile views, through the pad step. The release-1.3 views put the tiles'
registers 20 to 25 ps earlier, so on the ``release-1.2`` placement the trim aimed at 1.996 ns instead of
2.018 ns, and the ``south2`` tap took two pads instead of three. The first trim round with the ``release-1.2``
views, then with the release-1.3 views, and the clock report of the second on global routes:

.. code-block:: text

   -- cts: round 1, south2 at 1.561 to 1.859 ns, aim 2.018 ns, 3 pads of 0.120 ns
   -- cts: round 1, south2 at 1.561 to 1.860 ns, aim 1.996 ns, 2 pads of 0.120 ns
   -- clock report: slow_1p08V_125C, top registers 1.991 to 2.206 ns (mean 2.093), memory pins 1.802 to 1.940 ns

The memory pins of that pairing are then the earliest sinks, at 1.802 ns against 1.869 to 1.876 ns in the
other three, and they set its skew of 0.403 ns. The same pairing widens the skew on placement estimates to
0.479 ns, which is why that spread is a little wider than in run ``top-09``. Since every spread meets its
target, neither ``flow/top/clock_trunk.tcl`` nor the clock section of ``flow/top/settings.tcl`` was changed.
Smaller pads, which would shorten the step, were tried in run ``top-09`` and not taken.

On global routes the typical corner gives insertion 1.435 to 1.453 ns and skew 0.235 to 0.270 ns, and the fast
corner 0.998 to 1.015 ns and 0.164 to 0.195 ns. Every pairing passes every item of the clock report on global
routes.

What failed or was not checked
------------------------------

- On placement estimates the clock report fails one item in every pairing: the last read flop of
  ``u_hist3.u_sram`` follows its clock pins by 0.302 to 0.312 ns, against a limit of 0.3 ns. On global routes it
  follows by 0.229 to 0.237 ns. The item fails on the ``release-1.2`` placement as well, so it does not come from release 1.3.
  Note that ``make top-clock-check`` on a build that has reached only the clock tree stage reads placement
  estimates and will fail on it. A routed build is read on extracted wires.
- The global-route SPEF holds the same wires for every corner, without the 12% spread of capacitance that the
  flow gives extracted wires. The slow corner, which the trim reads, is the figure of record here.
- The scratch global route leaves out the diodes and repairs of the global routing stage. No pairing was routed
  in detail, filled or extracted, so no figure on extracted wires and no flat timing exists for release 1.3.
  No sign-off run was made.
- The release-1.3 figures are those of the development build as it stood at the time of this run. A rebuild of
  that placement calls for the check to be run again.
