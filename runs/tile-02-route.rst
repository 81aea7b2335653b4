tile-02: clock tree, routing, GDS and views of the tile
=======================================================

The tile was taken from placement to a routed database, a GDS and its views for the top with the stages
``tile-cts``, ``tile-route``, ``tile-gds`` and ``tile-views``. The clock tree was built with leaves of at most 8
sinks, the kit's fanout limit, and a skew bound of 0.15 ns. All 14 gated branches got trees of their own. The
constraints were then read again with the tree in place, so that the port budgets count from the mean clock
arrival, and setup and hold were repaired with the slow and fast corners loaded together and a hold margin of
0.08 ns. Global routing kept back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, ended with no
overflow and needed no repair. Detailed routing was clean after its second pass, and no net broke an antenna
rule.

Two faults of the placement flow were found on the way. The clock and scan pins were placed with their centres
on the die's edge, so each reached 0.5 um below the tile, and the top's abstract of the tile then blocked every
layer from y = -0.5 um. Each is now placed half a pin above the edge, and the floorplan check holds every pin
shape to the die. The floorplan check also lost chains 2 and 3 on the routed tile, because hold repair had
turned the scan inputs' port buffers into delay cells (``sg13g2_dlygate4sd1_1``). The check now traces through
delay cells, and a shift through the routed netlist measured every chain at its traced length (469, 470, 469 and
470 flops).

The timing views are written from the routed tile with extracted parasitics, one corner a session, with the
capacitance of the slow corner raised by 12% and that of the fast corner lowered by 12% as sign-off does. The
tile's constraints skip the derates and the driving cells when ``::timing_model`` is set, since the top applies
its own to the model's arcs. The clock-to-output time of ``seg_valid`` at the smallest load shows that each view
holds its own corner: 1.324 ns slow, 0.815 ns typical and 0.533 ns fast.

.. code-block:: text

   [INFO CTS-0901]  Latency 964.9 - 1026.1 ps, skew 61.2 ps, largest slew at a register 77.8 ps, wire 50946 um
   -- cts: WNS 1.156 ns, TNS 0.000 ns, worst hold 0.080 ns, utilization 61.8%
   -- global_route: WNS 1.095 ns, TNS 0.000 ns, worst hold 0.072 ns, utilization 61.8%
   -- route: 0 violations after detailed routing
   -- route: 0 nets over the antenna rules
   -- route: WNS 1.016 ns, TNS 0.000 ns, worst hold 0.063 ns, utilization 61.8%
   -- route: clk at slow_1p08V_125C, 1878 registers, latency 0.926 to 1.002 ns, mean 0.963 ns, skew 0.076 ns
   -- route: clk at fast_1p32V_m40C, 1878 registers, latency 0.382 to 0.418 ns, mean 0.403 ns, skew 0.036 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Routed, extracted
   * - WNS (ns, slow)
     - +1.177
     - +1.156
     - +1.095
     - +1.016
   * - worst hold (ns)
     - +0.289 (ideal clock)
     - +0.080 (fast)
     - +0.072 (fast)
     - +0.063 (fast)
   * - utilization
     - 59.7%
     - 61.8%
     - 61.8%
     - 61.8%
   * - clock buffers
     - 0
     - 603
     - 603
     - 603
   * - overflow, violations
     - 0 (trial route)
     -
     - 0
     - 0

Each stage takes seconds on 8 threads: clock tree 8 to 12 s, routing 4 to 5 s, GDS 2 s and each view 2 to 3 s.
The picture of the routed tile is ``tile-route.png``.

Nothing in this run times the tile together with the top. The views are checked here only by their
clock-to-output times and the pins of the abstract.
