eco-03-both-parts: the control-bit rehearsal on both parts, its crossing declared
==================================================================================

Run ``eco-02-rehearsal`` left two items open. It ran in the development build, and the change's new crossing
from ``hclk`` into ``clk`` had no ``[[crossing]]`` entry, so sign-off's crossing check was never run on the changed
layout. This run repeats the same control-bit change in a copy of the release 2.0 clean build on Tarpon-SF, and on
the Tarpon-SF-SP base of commit 5eaaa46, which was copied into that build when its routing had ended. The runs
were ``make eco-rehearsal THREADS=8`` and ``make eco-rehearsal PART=sp THREADS=8``. The tile is the release's in
both, and the tile that the derivative was built with has the same DEF and views (its GDS differs only in the
date stamps).

The crossing and its constraints
--------------------------------

Each part's ECO configuration now names the spare flop that the change list maps ``bit_flop`` onto
(``spare_g23_hclk_flop0`` on Tarpon-SF, ``spare_g27_hclk_flop0`` on the derivative) as a synchroniser. Sign-off's
``structure``, ``crossings`` and ``constrained`` checks are now part of ``make eco-signoff``. The first trial of
``structure`` failed because the change reads ``ahb_hwdata[16]``, which the base lists as an unread input:

.. code-block:: text

   fail listed: 1 [[allow]] names that match no finding: unread_input ahb_hwdata[16]

The bit was taken off the list in both ECO configurations. No constraint was added. The clock-level
``set_max_delay 8.3 -ignore_clock_latency`` from ``hclk`` to ``clk`` bounds the new path, and its hold check is cut
by the false path of the same pair, as the flow's timing of the change shows on both parts:

.. code-block:: text

   Startpoint: spare_g27_hclk_flop0 (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: spare_g27_clk_flop0 (rising edge-triggered flip-flop clocked by clk)
                            8.300    8.300   max_delay
                                     7.762   slack (MET)

``constrained`` passed 19 of 19 items on both parts (``crossings/func: every path between clocks is timed or
bounded``). ``make eco-crossing-bad`` runs ``crossings`` on a copy of the configuration without the change's
entry. On both parts the copy failed with the change's crossing as its only unlisted one, in both modes:

.. code-block:: text

   -- fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_g23_hclk_flop0 (hclk) to spare_g23_clk_flop0 (clk)
   -- fail unlisted/shift: 1 crossings with no [[crossing]] entry: spare_g23_hclk_flop0 (hclk) to spare_g23_clk_flop0 (clk)
   == eco crossing: the crossing from spare_g23_hclk_flop0 without its entry was rejected, as it must be

The derivative's change
-----------------------

The shared gate list, mapped onto the derivative's DEF, put the synchronizer 814 um and 691 um from its targets,
because the derivative's ``spare_clock_gate_clk2`` stands about 1.1 mm from the bus slave.
``flow/eco/control_bit_sp.gates`` takes ``spare_clock_gate_clk1`` instead. Its second leaf serves group 27, the bit
flop's group, so both stages are placed 8 um and 79 um from their targets, and the gate's first and third leaves
stop. The list makes 44 pin changes and 6 new nets on 16 spare cells.

The derivative has no released base-layer digest, so ``make eco-base-check`` digested its base into
``build/eco/tarpon_sf_sp.base.txt``. Only the comparison after the change is a check on that part.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tarpon-SF
     - Tarpon-SF-SP
   * - change list against the generator
     - match, bad gate list caught
     - match, bad gate list caught
   * - power before routing (base)
     - 74.871 mW (74.815 mW)
     - 73.393 mW (73.336 mW)
   * - nets routed again by the stage
     - 27, 0 violations, 0 antenna nets
     - 27, 0 violations, 0 antenna nets
   * - ``frozen``
     - PASS, cells_added 2, nets_rerouted 28
     - PASS, cells_added 2, nets_rerouted 65
   * - ``structure``
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - ``crossings``
     - PASS, 12 of 12
     - PASS, 12 of 12
   * - ``constrained``
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - ``electrical``
     - PASS, 19 of 19
     - FAIL, 13 of 19 (the base's fanout)
   * - ``slack`` (setup, hold)
     - PASS, +0.795 ns, +0.091 ns
     - PASS, +1.732 ns, +0.071 ns
   * - ``lvs``
     - PASS, 559 s
     - PASS, 571 s
   * - ``drc``
     - PASS, 1971 s
     - PASS, 2008 s
   * - base layers after the change
     - PASS against ``views/base``
     - PASS against the build's digest
   * - masks touched
     - 13 of 49, Metal1 to Metal5 and Via1 to Via4
     - the same 13
   * - change's paths (setup, hold)
     - +5.187 ns, +0.132 ns
     - +5.428 ns, +0.115 ns
   * - scan checks
     - PASS, 16 flops of the change off the chains
     - PASS, 12 flops of the change off the chains

The two added cells are the tie-highs that turn on the spare gates, as in run ``eco-02-rehearsal``. The frozen
check counted 65 rerouted nets on the derivative against the 27 that the stage took up, because the router also
moved wires of neighbouring nets. The Tarpon-SF figures of power, slack and paths equal those of run
``eco-02-rehearsal``.

.. image:: eco-03-both-parts.png
   :alt: the change's cells and nets on the Tarpon-SF-SP top
   :width: 640

What failed or went unchecked
-----------------------------

- The derivative's ``electrical`` check failed on its base, not on the change. The clock roots of the four
  lanes' first banks (``u_fifo0_g_bank0_u_bank_clock_root/X`` to ``u_fifo3``) drive 10 pins against the kit's
  fanout limit of 8. The same six items fail on the unchanged base (``signoff run signoff/tarpon_sf_sp.toml --only
  electrical,power``), so ``make eco-rehearsal PART=sp`` stops after ``eco-signoff`` until the derivative's tree
  is mended. Its later steps were run by hand and passed.
- The derivative's base has not been signed off, and has no digest in ``views/base/``.
- The change's hold at the fast corner was timed by the flow in a session with both corners, as before.
