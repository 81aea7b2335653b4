eco-01-rehearsal: a metal-only change on the release-1.3 top
=============================================================

The next release will change the function by reconnecting spare cells in the metal layers of release 1.3. This
run rehearses that on the top's control-bit case: a new ``hclk`` register bit from ``ahb_hwdata[16]``, reset by
``hresetn``, carried into ``clk`` by a two-flop synchronizer on the compute reset, with nothing reading the last
stage yet, so that the function stays as released. The base is the signed-off top of run ``release-1.3`` (clean
build of a05197e), and the change list is ``flow/eco/control_bit.changes``. It was run in that build with
``make eco-signoff eco-check THREADS=4``, which writes to ``build/eco/tarpon_sf`` and leaves the base as sign-off
read it. This is a rehearsal, not a release.

The change
----------

The list turns on two spare clock gates, each from the tie-high of a group beside it (``spare_clock_gate_hclk0``
from ``spare_g27_tiehi0``, ``spare_clock_gate_clk0`` from ``spare_g22_tiehi0``), and uses the cells of groups 2 and
0 in the southwest of the south band:

.. list-table::
   :header-rows: 1

   * - Role
     - Spare cell
     - Clock and reset, as wired at the base
   * - buffer of the bus bit
     - ``spare_g02_buf_0``
     -
   * - hold delay in front of the new flop
     - ``spare_g02_dlygate4sd3_0``
     -
   * - new control bit
     - ``spare_g02_hclk_flop0``
     - ``hclk`` behind ``spare_clock_gate_hclk0``, ``hresetn`` tree
   * - synchronizer, first stage
     - ``spare_g02_clk_flop0``
     - ``clk`` behind ``spare_clock_gate_clk0``, compute reset tree
   * - synchronizer, second stage
     - ``spare_g00_clk_flop0``
     - the same

Each input was cut from its group's tie-low net and connected to its new net: 20 pin changes on 12 nets, of
which 5 new. The first try had no delay cell. Its hold at the new flop's input was -0.282 ns in the flow's
timing, because the spare flop's clock comes through its gate's planned tree, 0.39 ns later than the clock that
the bus input is timed from. The group's delay cell, put in front of the flop, mended it.

What the stage did
------------------

.. code-block:: text

   -- base: PASS build/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent
   -- eco: 160972 cells held in place
   -- eco: 670022 metal fill shapes taken out
   -- eco: 20 pin changes, 12 nets to route again
   -- eco: 0 violations after detailed routing
   -- eco: every cell where it stood
   -- eco: 0 nets over the antenna rules
   -- fill: wrote 670024 shapes to build/eco/tarpon_sf/fill.txt
   -- final: WNS 0.931 ns, TNS 0.000 ns, worst hold 0.072 ns, utilization 196.3%
   -- activ fill: layer 1/22, 443 shapes kept from build/tarpon_sf/final.gds
   -- activ fill: layer 5/22, 448 shapes kept from build/tarpon_sf/final.gds

The routing of the touched nets and the refill took about 6 minutes, most of it the fill. The metal fill was
taken out and made again from the new wires with the release's rule. The Activ and GatPoly fill was copied from
the signed-off GDS.

Sign-off and the base layers
----------------------------

``make eco-signoff`` ran the sign-off command's ``frozen`` check with ``keep = ["base_layers", "pins",
"outline"]`` against the signed-off DEF, and its electrical, slack, DRC and LVS checks on the ECO'd layout
(``signoff/tarpon_sf.eco.toml``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 96 s
   PASS  slack        48 of 48 items passed, 103 s
   PASS  frozen       3 of 3 items passed, 134 s
   PASS  lvs          12 of 12 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 2199 s
   SIGNOFF PARTIAL tarpon_sf.eco (not signed off): 5 passed; not run: lock, design, bench, ...

The check's figures were ``cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14``.
The placement dumps that the check wrote of the start and the end (every cell's place, orientation and master)
are the same line for line, and its netlists differ only by the new nets and the connected pins, so the two
cells that it counts as added are of its netlist comparison. Which two was not traced.

``make eco-check`` then compared every layer and datatype below Metal1 of the ECO'd GDS with the committed digest:

.. code-block:: text

   -- base: PASS build/eco/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent

The comparison was then shown to fail on three bad copies of the ECO'd GDS, each made by
``scripts/base_layers.py mutate``:

.. code-block:: text

   -- base: moved sg13g2_decap_8 from 1654.08,812.7 to 1657.08,812.7
   -- base: FAIL 1/0 Activ.drawing: pieces 820227 -> 820225, area 1975822.008100 -> 1975818.174100, polygons differ
   -- base: FAIL 5/0 GatPoly.drawing: pieces 1621762 -> 1621759, area 1231718.821375 -> 1231715.857925, polygons differ
   -- base: FAIL 6/0 Cont.drawing: area 266424.883200 -> 266425.152000, polygons differ
   -- base: FAIL 14/0 pSD.drawing: area 2385686.560225 -> 2385681.040225, polygons differ
   -- base: FAIL 31/0 NWell.drawing: area 2423293.888550 -> 2423288.968550, polygons differ
   -- base: removed the Activ fill shape (1625.8,992.5;1629.2,995.9) from tarpon_sf
   -- base: FAIL 1/22 Activ.filler: shapes 443 -> 442, pieces 447 -> 445, area 5121.080000 -> 5109.520000, polygons differ
   -- base: grew an NWell polygon of sg13g2_decap_8 at 1654.08,812.7 by 0.1 um: (1653.74,814.35;1657.78,816.97)
   -- base: FAIL 31/0 NWell.drawing: shapes 701824 -> 701825, area 2423293.888550 -> 2423294.544550, polygons differ

Each comparison ended with status 1, and named the grid part of the die that changed (left out above).

What failed or was not checked
------------------------------

- The first try, without the delay cell, left a hold miss of -0.282 ns at the new flop (flow timing). Its
  ``frozen``, electrical, DRC and LVS checks passed; its slack was not judged by sign-off.
- Only the four checks above and the base-layer comparison were run. The new ``hclk`` to ``clk`` crossing has no
  constraint of its own in the SDC and no scheme in the sign-off configuration, so the whole sign-off's
  ``crossings`` check would fail it. A real change adds both, with a bench test of the new bit.
- Turning on a spare clock gate clocks every flop behind it, 16 here. Their clock power at the workload was not
  measured.
- The rehearsal ran on the ``release-1.3`` build of a05197e. The tagged commit's build (``release-1.3b``) has the
  same base layers, by the digest.
