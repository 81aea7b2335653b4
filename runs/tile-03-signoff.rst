tile-03: whole sign-off of the routed tile
==========================================

The routed tile of ``tile-02`` was signed off whole with ``signoff/tarpon_tile.toml``: its synthesized
netlist, ``final.def`` and ``final.gds``, both modes (func and shift) at the kit's three corners, and the supply
fed at the points where the top's TopMetal1 straps, 50 um apart, cross the tile's Metal5 straps (150 points on
VDD and 154 on VSS). The power and drop checks run the top's testbench around the tile, so the configuration
names the top's two SRAMs as kit macros, which the first try at these checks lacked.

The layout passes every check of timing, layout and decks. Setup has 1.108 ns of slack at the slow corner
(``scale_shift_q[0]`` to ``u_tracker.timing_q[7]``), and hold 0.068 ns at the fast corner on the candidate input
``cand_data[13]``. The flow had read 1.016 ns and 0.063 ns on its own extraction. The drop is 0.041% on VDD and
0.037% on VSS against the tile's limit of 1%. KLayout's DRC deck, the router's checker, the antenna check and LVS
found nothing.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN tarpon_tile (not signed off): 24 passed; open: coverage, mutants, gatesim

The first whole run failed on ``record`` as well, since ``runs/signoff.csv`` had no row for the tile. The second
run, on the same layout, wrote its figures there with ``--record``. The three functional checks run the top's
testbench, which is not finished, and are listed in ``signoff/pending``: coverage reaches 80.3% of the lines and
78.5% of the branches, the bench catches 23 of 30 mutants, and the gate-level run from one random start stops on
the histogram's one-command assertion in ``u_hist1``, on the synthesized netlist as on the final one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (route stage)
     - Sign-off
   * - setup slack, slow (ns)
     - +1.016
     - +1.108
   * - hold slack, fast (ns)
     - +0.063
     - +0.068
   * - mean clock latency, slow (ns)
     - 0.963
     - 0.985
   * - register skew (ns)
     - 0.076
     - 0.065
   * - clock slew at the registers, typical (ps)
     -
     - 49.8
   * - IR drop, VDD
     -
     - 0.041%
   * - DRC, router and antenna violations
     - 0, 0
     - 0, 0, 0
   * - cell area (um2), cells without fill
     - 235,660
     - 235,660, 14,262

A whole run takes about 7.5 minutes on 8 cores (447 s and 429 s). The deck ran without the density rules, and
nothing here times the tile flat inside the top. ``bench_cycles`` is among the recorded figures, so the ``record``
check will move with the top's testbench until it is finished.
