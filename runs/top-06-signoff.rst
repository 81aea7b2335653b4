top-06: second whole sign-off of the top
========================================

The routed top of ``top-05`` was signed off whole again (``signoff/tarpon_sf.toml``, 4 cores, about 77
minutes), after the crossing entry had been mended, the bench had caught four more mutants and the tile had
passed its own sign-off on the frozen RTL (``tile-04``). The layout is the one of ``top-05``, built from the
committed flow.

Every check of function, logic, timing, layout and decks passed. The one failure is the record of figures:
``timed_endpoints`` (35,619) is a figure that ``runs/signoff.csv`` did not hold yet, because the run that first
recorded the top's figures had left out the timing checks. So the verdict is FAIL on ``record`` alone, and the
top is not signed off by this run. A run of the check ``constrained`` with ``--record`` then wrote the missing figure (``timed_endpoints=35619``), so
the next whole run has every figure to compare against.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  corners      12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   FAIL  record       15 of 16 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL tarpon_sf (not signed off)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-05``
     - ``top-06``
   * - setup slack, slow (ns)
     - +0.967
     - +0.967 (``u_fifo3.u_sram_low`` read data to its capture flop)
   * - hold slack, fast (ns)
     - +0.045
     - +0.045
   * - removal, recovery (ns)
     -
     - +0.536 (``hresetn``), +2.198
   * - clock latency, skew of the top's registers (ns)
     - 2.494, 0.320
     - 2.494, 0.320
   * - port registers from the mean (ns)
     - 0.167
     - 0.167
   * - IR drop, VDD and VSS
     - 0.19%
     - 0.186%, 0.181% (2.23 mV, at ``u_tile1``)
   * - power (mW)
     - 79.2
     - 79.2
   * - mutants caught
     - 25 of 30
     - 27 of 30 (18 of 20 in control logic)
   * - crossings
     - fail (outdated entry)
     - 8 of 8
   * - levels (the tile's report)
     - fail (older RTL)
     - pass
   * - cells over all levels
     -
     - 66,748

The three mutants that survive are a synchronizer flop without reset (``u_request_sync.sync_stage2_q``), a bit
of the residual magnitude at the saturation edge that no input can show (the score saturates either way), and
the histogram's choice of a read slot, which moves only a read's timing within the window of the interface
specification. DRC ran the kit's 862 rules, extra rules included, without the density rules.
