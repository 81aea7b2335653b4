top-02: clock trees of the top
==============================

The top's clock trees are built by ``top-cts`` from the placed top. ``clk`` enters at the southwest corner. The
tree builder carries it in three buffers across the south band to its middle (x = 1,356 um, at the band's north
edge), from where one branch runs west and one east along the band's north edge, and a third runs north through
the channel between ``u_tile1`` and ``u_tile2`` to the FIFO bands. Leaves hold at most 8 sinks, the kit's fanout
limit, and the skew bound is 0.2 ns. Each tile's clock pin at the middle of its south edge is a sink whose delay
into the tile is taken from the tile's timing view, so the tree reaches each tile pin about 0.9 ns (slow corner)
before the top's own flops. ``hclk`` gets a tree of its own, 7 levels deep, from the south edge.

The twelve memories are taken off the tree builder's macro handling. Before the tree is built, each memory
gets a branch of its own: a root buffer below its clock pins drives ``A_CLK``, ``B_CLK`` and four leaf buffers
that stand among its 32 read-data flops along the pin edge. The builder then balances the branch as a whole
against the rest of the tree, and the memory is clocked one stage ahead of its read flops. The flops that take
``B_DOUT`` are found by tracing each data pin through buffers to a flop's D pin.

After the tree the constraints are read again, so that port budgets count from the mean arrival, and setup and
hold are repaired with the slow and fast corners loaded together and a hold margin of 0.1 ns.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 5045 sinks.
   [INFO CTS-0018]     Created 926 clock buffers.
   [INFO CTS-0102]  Path depth 8 - 15
   [INFO CTS-0010]  Clock net "hclk" has 632 sinks.
   [INFO CTS-0018]     Created 109 clock buffers.
   -- tree: WNS 0.792 ns, TNS 0.000 ns, worst hold -0.598 ns, utilization 196.3%
   -- cts: WNS 0.963 ns, TNS 0.000 ns, worst hold 0.095 ns, utilization 194.7%

The builder's own summary (latency 1.43 to 2.44 ns, skew 1.0 ns) counts the tile pins as sinks and so reads
the tiles' lead as skew. ``make top-clock-check`` measures the tree as the specification states it. It adds each
tile's own latency, from the clock tree delay tables of its timing view at the slew at its pin, to the arrival
at the pin, and judges insertion and skew over the top's flops, the memory clock pins and the tiles' flops
together, then each tile against the top, each memory against its read flops, and the registers at ports
against sign-off's bar for a layout with macros (3% of the period or 0.5 ns). Arrivals are taken midway between
early and late, so the derates drop out.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - After the tree, estimated
     - Routed, extracted
     - Limit
   * - insertion, whole ``clk`` domain
     - 2.516 ns
     - 2.538 ns
     - 5.1 ns
   * - skew, whole domain
     - 0.243 ns
     - 0.404 ns
     - 0.7 ns
   * - tile registers (tiles 0 to 3)
     - 2.408 to 2.514 ns
     - 2.354 to 2.472 ns
     -
   * - memory pin ahead of its read flops
     - 0.120 to 0.211 ns
     - 0.120 to 0.226 ns
     - 0 to 0.3 ns
   * - port registers from the mean
     - 0.088 ns
     - 0.166 ns
     - 0.5 ns
   * - ``hclk`` insertion, skew
     - 1.179, 0.020 ns
     - 1.178, 0.048 ns
     -

At the fast corner the routed domain spans 0.849 to 1.027 ns (skew 0.178 ns) and each memory leads its flops by
0.054 to 0.089 ns. Flat timing of the routed top with the tiles' netlists and parasitics puts each tile's 1,878
registers 15 to 35 ps later than the view-based figures (2.381 to 2.487 ns slow, 0.965 to 1.054 ns fast), so
the flat skew is 0.404 ns slow and 0.205 ns fast, still within the limit.

The report must fail on a bad input. The same target runs it a second time with the skew limit at 0.05 ns and
the memory lead at 0.2 to 0.3 ns, and requires that run to end with status 1 and a failed skew item::

   -- clock report: PASS (build/tarpon_sf/reports/final.clock_check.rpt)
   == clock: tightened limits must fail (skew 0.05 ns, memory lead 0.2 to 0.3 ns)
   -- clock report: FAIL, 48 items (build/tarpon_sf/reports/clock_check_tight.rpt)
   == clock: the tightened run failed, as it must

The tree took about 8 s and the whole stage 25 to 30 s on 4 threads. The trunk is the builder's and not one
placed by hand. It follows the plan's route along the south band, but the branch to the FIFO bands climbs one
channel between tiles rather than each column's side channel.
