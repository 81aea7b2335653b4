top-08: why the top's clock insertion grew between release 1.0 and 1.1
======================================================================

The clock report of ``release-1.1`` gives an insertion of 2.848 ns for ``clk`` at the slow corner, against
2.184 ns in ``release-1.0``, with the skew about the same (0.371 ns against 0.342 ns). The growth was already
there after the clock tree stage. This run finds where it comes from. It changes no file of the flow.

Method
------

Inputs were the placed tops (``place.odb``) and the tile timing views of the two clean release builds:
``release-1.0`` (commit 5183c1a) and ``release-1.1`` (commit a939e9e, whose layout stages equal those of
``v1.1``). Between them the top's placement changed (the planned ``hresetn`` tree of H4) and the tile views
changed (the tile's fill adds about 55 ps to its clock tree path: the slow view's ``max_clock_tree_path`` is
0.891 to 1.281 ns in ``release-1.0`` and 0.945 to 1.358 ns in ``release-1.1`` over its slew points). The
committed clock tree script ``flow/top/cts.tcl`` (the same in both commits) was run with the layout command of
the make include, four threads, in scratch folders, on each of the four pairings of placement and views. The
tree builder's own report of each run is quoted (latency at the slow corner over all ``clk`` sinks on
placement estimates, levels from the clock pin). The two release databases after the clock tree stage were
also read with the clock report script (``flow/top/clock_report.tcl``) on placement estimates, and the clock
path to the latest register, to a memory clock pin and to each tile's clock pin was listed buffer by buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - Tile views
     - Levels
     - Clock buffers
     - Latency, tree builder (ns)
   * - ``release-1.0``
     - ``release-1.0``
     - 6 to 13
     - 1,103
     - 1.132 to 2.148
   * - ``release-1.0``
     - ``release-1.1``
     - 7 to 14
     -
     - 1.464 to 2.480
   * - ``release-1.1``
     - ``release-1.0``
     - 7 to 14
     -
     - 1.520 to 2.534
   * - ``release-1.1``
     - ``release-1.1``
     - 9 to 17
     - 981
     - 1.613 to 2.684

The first and last rows repeat the release builds' own clock tree stages exactly, so the tree builder is
deterministic at a fixed thread count. (The buffer count was read from the release builds only.)

Clock report of the databases after the tree stage, slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.1``
   * - top's registers
     - 2.042 to 2.162 ns
     - 2.562 to 2.684 ns
   * - memory clock pins
     - 1.933 to 1.978 ns
     - 2.438 to 2.493 ns
   * - tile clock pins
     - 1.143 to 1.227 ns
     - 1.613 to 1.687 ns
   * - insertion, whole domain (tiles' registers included)
     - 2.162 ns
     - 2.684 ns
   * - skew, whole domain
     - 0.229 ns
     - 0.246 ns

Every group of sinks moved by about the same amount, 0.46 to 0.52 ns, so no single sink or branch became late: the whole tree
got deeper. In ``release-1.0`` the path to the latest register (a FIFO feed register behind its clock gate)
passes 7 buffers of the ``clk`` tree before the gate; in ``release-1.1`` the path to the latest register (a
FIFO read flop of ``u_fifo0.u_sram_low``) passes 14 buffers of the ``clk`` tree before the memory's branch
root, among them three level buffers within 10 um of each other (near x 1,195 um, y 1,262 um). The
tile pins are reached by 6 buffers in ``release-1.0`` and 9 in ``release-1.1``.

Finding
-------

The growth comes from the tree builder's choice of topology, not from a late sink. Each of the two input
changes alone (the placement of H4, or the tile views' 55 ps) deepened the tree by one level and added 0.33 to
0.39 ns; both together added 0.54 ns and three to four levels. The tree builder's response to these small changes is not
proportional to them, so the insertion can move by a few tenths of a nanosecond with any change of placement
or tile views. The skew stays within its limit in every pairing, and the insertion stays well within its
5.1 ns limit (2.848 ns routed). The cost is in the hand-off: the block's clock latency is larger, which the
chip's tree must match (integration guide, Clocks), and a longer tree carries more on-chip variation.

Not done: no change of the tree builder's options or of a planned trunk was tried, since no limit is at stake.
