eco-02-rehearsal: the metal-only change rehearsed on the release 2.0 base
=========================================================================

This run repeats release 1.3's rehearsal of the ECO stage on the release 2.0 top, whose spare groups, spare
clock gates and clock tree are new. The change is the same control bit: a new ``hclk`` register bit from
``ahb_hwdata[16]``, reset by ``hresetn``, carried into ``clk`` by a two-flop synchronizer on the compute reset,
with nothing reading the last stage, so that the function stays as released. The change is now a gate list,
``flow/eco/control_bit.gates``, from which ``scripts/eco_map.py`` writes the change list and the table from the
base's DEF. The base is the development build of commit b744f63, whose top equals that of run ``release-2.0b``
(the same DEF and views, and both GDS equal the committed base-layer digest), with the tile signed off in the
same build. The run was ``make eco-rehearsal THREADS=4``, which writes to ``build/eco/`` and leaves the base as
sign-off read it. This is a rehearsal, not a release.

The change
----------

.. list-table::
   :header-rows: 1

   * - Role
     - Spare cell
     - Place (um)
   * - ``spare_clock_gate_hclk0`` turned on
     - ``spare_g23_tiehi0``
     - 1072.32, 275.94
   * - ``spare_clock_gate_clk2`` turned on
     - ``spare_g06_tiehi0``
     - 1112.16, 154.98
   * - buffer of the bus bit
     - ``spare_g23_buf_0``
     - 1051.20, 279.72
   * - hold delay in front of the new flop
     - ``spare_g23_dlygate4sd3_0``
     - 1054.08, 279.72
   * - new control bit (``hclk``)
     - ``spare_g23_hclk_flop0``
     - 1047.84, 268.38
   * - synchronizer, first stage (``clk``)
     - ``spare_g23_clk_flop0``
     - 1046.40, 264.60
   * - synchronizer, second stage (``clk``)
     - ``spare_g44_clk_flop0``
     - 1005.12, 385.56
   * - second leaf of each gate's tree stopped
     - ``spare_clock_gate_hclk0_clock_tree_0_1``, ``spare_clock_gate_clk2_clock_tree_0_1``
     - 1408.32, 332.64 and 1395.36, 257.04

The 13 other flops on the two first leaves have their clock pins moved to a tie-low (``unclock``), so that the
change adds the clock power of its own three flops and of the two gates' roots and first leaves. Both flops of
the synchronizer sit on the first leaf of ``spare_clock_gate_clk2``, which the gate list asks for. The list
makes 50 pin changes and 6 new nets, and the stage routed 27 nets again.

What the stage did
------------------

.. code-block:: text

   == eco: the committed change list and table match
   == eco: the changed gate list was caught, as it must be
   -- base: PASS build/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent
   -- eco: 160438 cells held in place
   -- eco: 50 pin changes, 27 nets to route again
   figures: power_mw=74.871                     (connected netlist, before routing)
   -- eco: 0 violations after detailed routing
   -- eco: every cell where it stood, 0 renamed
   -- eco: 0 nets over the antenna rules

The power at the workload was measured on the connected netlist before the new nets were routed (``make
eco-power-connect``). Against the base's 74.815 mW in the same build (sign-off's partial power run with the
tile's sign-off of that build), the change adds 0.056 mW: the two gates' clock paths, their roots and first
leaves, and the clock pins of the three flops that it uses. The locked goal of 75.0 mW holds with it. The
metal fill was taken out and made again from the new wires, and the Activ and GatPoly fill copied from the base.

Sign-off and the base layers
----------------------------

``make eco-signoff`` ran the sign-off command's ``frozen`` check with ``keep = ["base_layers", "pins",
"outline"]`` against the base's DEF, and its electrical, slack, DRC and LVS checks on the changed layout
(``signoff/tarpon_sf.eco.toml``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 85 s
   PASS  slack        48 of 48 items passed, 86 s
   PASS  frozen       3 of 3 items passed, 110 s
   PASS  lvs          12 of 12 items passed, 942 s
   PASS  drc          3 of 3 items passed, 2160 s
   SIGNOFF PARTIAL tarpon_sf.eco (not signed off): 5 passed; not run: lock, design, bench, ...

Sign-off's slack after the change is +0.795 ns for setup and +0.091 ns for hold, as at the base. The flow's
timing of the change's own paths (``make eco-paths``, two corners in one session) gives +5.187 ns for setup at
``spare_g23_hclk_flop0/D`` and +0.132 ns for hold at ``spare_g44_clk_flop0/D``, so the delay cell was kept in
front of the new flop and no other hold fix was needed.

The check's figures were ``cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28``. Its
placement dumps of the start and the end are the same line for line. The netlists that it wrote hold the same
160,438 instances, and 24 of them have other connections at the end: the two spare gates, the two stopped
leaves, the 13 unclocked flops, the buffer, the delay cell, the three flops of the change and the two tie-highs.
The two tie-highs, ``spare_g23_tiehi0`` and ``spare_g06_tiehi0``, are the only instances written with no
connection at all in the base's netlist (``sg13g2_tiehi spare_g23_tiehi0 ();``) and with one after the change,
so the two cells that the check counts as added are those two. This also accounts for the two cells of the
release 1.3 rehearsal, which turned on two gates from tie-highs too, and for the two beyond the twelve renamed
flops of release 1.4. The check's own rule was not read, so this stands on the netlists alone.

``make eco-check`` then compared every base layer of the changed GDS with the committed digest, and ``make
eco-masks`` listed the layers that differ from the base:

.. code-block:: text

   -- base: PASS build/eco/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent
   -- masks: 13 of 49 layers touched, 36 as in the base

The change touched Metal1 to Metal5 and Via1 to Via4 with the fill of Metal2 to Metal5, and neither top metal
nor any base layer. The scan checks (``make eco-scan-check``) found every scan flop on its chain and the three
flops of the change off the chains, and the shift through all 24 chains passed.

.. image:: eco-02-rehearsal.png
   :alt: the change's cells and nets on the release 2.0 top
   :width: 640

What was not checked
--------------------

- The rehearsal ran in the development build, not in the release's clean build. Its base is the same top: the
  same DEF as run ``release-2.0b`` and a GDS equal to the committed digest.
- The change's new crossing from ``hclk`` into ``clk`` has no entry of its own in the constraints or in the
  configuration's crossings, and sign-off's crossing check was not run on the changed layout.
- The hold of the change's paths at the fast corner was timed by the flow in a session with both corners, which
  reads hold high, and by sign-off without the fill. A change with less hold in hand than this one would need a
  session at the fast corner alone.
