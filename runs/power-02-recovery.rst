power-02: power recovery stage, clock leaves first
==================================================

At release 1.1 the tile's sign-off power at the workload is 10.08 mW, and every 0.1 mW saved in the tile counts
four times at the top. The power breakdown run (``power-01``) puts 1.80 mW of it in the clock tree, 6.26 mW in
the 1,878 scan flops, mostly at their clock pins, and 2.02 mW in logic, most of that in the lanes. The logic is
nearly all of the smallest sizes already. The clock tree's leaves are not: 227 of them were ``sg13g2_inv_4``
driving eight flops each, with the slew at the flops' clock pins near 50 ps at the typical corner, against
sign-off's bar of 150 ps.

A recovery stage now runs between the clock tree and routing, on global routes. It is
``flow/common/recover.tcl``, run by ``make tile-recover`` (``RECOVER_LEVEL=tile``, from ``cts.odb``) and by
``make top-recover`` (``RECOVER_LEVEL=top``, from the repaired ``global_route.odb``). Both write
``recover.odb``, which the routing stage of each level now reads. The stage:

#. routes globally with the level's layer adjustments and reports the worst five setup paths of each group and
   the tracker loop (``reports/recover_start.worst.rpt``);
#. makes every leaf cell of the clock tree one size smaller, and puts a leaf back to its size where a register
   clock pin below it would then see more than ``recover_clock_slew`` (0.150 ns) at the slow corner, on global
   routes;
#. repairs hold back to the smaller of the level's hold margin and the hold slack that the stage started with;
#. legalizes, routes globally again, reports (``reports/recover.worst.rpt``, ``recover.clock.rpt``) and saves.

Only whole leaves change size, each by one step, so the tree keeps its shape and its skew stays near its own.
A smaller leaf also loads the branch above it less, which saves about as much again on the upper levels.

Tile
----

In the tile, 295 of the 302 leaves became one size smaller (227 ``sg13g2_inv_4`` to ``sg13g2_inv_2``, 27
``sg13g2_inv_8`` to ``sg13g2_inv_4``, 20 ``sg13g2_inv_2`` to ``sg13g2_inv_1`` and 21 buffers), and hold repair
added four buffers. The routed tile was filled, and its views were written again. Sign-off's power and timing
groups were run on it (``signoff run signoff/tarpon_tile.toml --only power`` and ``--only timing``, each with its
own output folder).

.. code-block:: text

   -- recover: worst register clock slew 0.077 ns before
   -- recover: clock leaves sg13g2_inv_4 to sg13g2_inv_2, 227 cells
   -- recover: worst register clock slew 0.125 ns after
   -- route: clk at slow_1p08V_125C, 1878 registers, latency 0.866 to 1.011 ns, mean 0.937 ns, skew 0.145 ns
   PASS  power        3 of 3 items passed, 189 s
   figures: power_mw=9.78
   PASS  slack        42 of 42 items passed, 87 s
   PASS  clocks       10 of 10 items passed, 174 s
   figures: period_ns=8.3167 setup_slack_ns=1.0931 hold_slack_ns=0.070528 timed_endpoints=15222 ...

The power rows below come from sign-off's own instance table of each run, sorted by instance name.

.. list-table::
   :header-rows: 1

   * - Tile, sign-off power (mW)
     - release 1.1
     - with recovery
     - Saving
   * - clock leaves (306 cells)
     - 1.011
     - 0.877
     - 0.134
   * - clock tree above the leaves and the 14 clock gates
     - 0.786
     - 0.657
     - 0.130
   * - registers
     - 6.255
     - 6.220
     - 0.035
   * - repair buffers (1,292 before, 1,296 after)
     - 0.224
     - 0.225
     - -0.001
   * - logic
     - 1.802
     - 1.802
     - 0.000
   * - total
     - 10.077
     - 9.780
     - 0.297

The registers draw less because their clock pins' internal power falls with the softer edge. Four tiles save
1.19 mW at the top.

.. list-table::
   :header-rows: 1

   * - Tile, sign-off timing
     - release 1.1
     - with recovery
   * - setup, ``scale_shift_q[0]`` to ``u_tracker.timing_q[7]``
     - +1.098 ns
     - +1.108 ns
   * - setup, ``scale_shift_q[0]`` to ``u_tracker.timing_q[2]``
     - +1.107 ns
     - +1.093 ns
   * - setup, ``scale_shift_q[0]`` to ``u_tracker.timing_q[5]``
     - +1.107 ns
     - +1.114 ns
   * - setup, ``scale_shift_q[0]`` to ``u_tracker.timing_q[8]``
     - +1.109 ns
     - +1.122 ns
   * - setup, ``scale_shift_q[0]`` to ``u_tracker.timing_q[4]``
     - +1.109 ns
     - +1.114 ns
   * - tracker loop (``u_tracker.timing_q`` to itself), tile alone
     - +1.156 ns
     - +1.190 ns
   * - worst setup, slow corner
     - +1.098 ns
     - +1.093 ns
   * - worst hold, fast corner
     - +0.076 ns
     - +0.071 ns
   * - clock latency, skew, slew (sign-off figures)
     - 0.944 ns, 0.097 ns, 50 ps
     - 0.956 ns, 0.158 ns, 82 ps

The five paths are the five worst of ``clk`` in release 1.1, timed again on the new layout in an OpenSTA
session of sign-off's netlist, slow parasitics and constraints. That session gives the same worst slack as
sign-off. The tracker loop is timed there too, on the tile alone. Its flat figure with the top (+1.041 ns in
release 1.1) needs the top's flat timing, which was not run.

What was tried and left out
---------------------------

Each try was measured in an OpenSTA session of its own with sign-off's typical Liberty, port loads and workload
activity, on the routed tile and the flow's nominal extraction. On release 1.1 that session gives 10.138 mW, and
10.077 mW on sign-off's own netlist and parasitics, exactly sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Try
     - Power (mW)
     - Cost
     - Outcome
   * - leaves one size smaller (the stage)
     - 9.840 (-0.298)
     - skew 0.099 to 0.145 ns after routing
     - kept
   * - the same, and ``repair_timing -recover_power 100 -setup_margin 0.5`` without rebuilt logic
     - 9.839 (-0.299)
     - 65 cells smaller, 68 buffers out and 53 in; setup +1.08 to +0.52 ns, tracker loop +1.18 to +0.84 ns
     - left out, no measured saving
   * - leaves and branch cells one size smaller, each within the slew limit
     - 9.690 (-0.448)
     - skew 0.291 ns and latency 0.16 ns later after routing, hold +0.053 ns, 16 more hold buffers
     - left out

Spending the logic's slack gains nothing here because the tile's logic is already made of the smallest cells.
The repair buffers total 0.22 mW in the tile, mostly ``sg13g2_buf_1``. Branch cells one size smaller would save a
further 0.15 mW a tile, but they treble the tile's skew and move its clock latency, which the top's tree
balances against. That is better done with the top's clock distribution, once it is rebuilt.

Top
---

The top was laid out again from its floorplan up to the routed repairs (``make top-eco``), on the new tile views
and with its own recovery stage. There, 757 of 766 leaves became one size smaller (463 ``sg13g2_buf_8`` to
``sg13g2_buf_4``, 233 ``sg13g2_buf_4`` to ``sg13g2_buf_2``, 61 more), and the worst register clock slew went
from 0.105 to 0.150 ns at the slow corner on global routes.

.. list-table::
   :header-rows: 1

   * - Top, flow's timing
     - release 1.1
     - with recovery
   * - worst five setup paths of ``clk``, global routes, before and after the stage
     - +0.92 ns (``u_fifo2.capture_data_q[25]``, ``[29]``, ``[27]``, ``[30]``, ``[26]``)
     - +0.93 to +0.94 ns (``u_hist0.u_sram.u_macro/B_ADDR[0]``, ``u_fifo0.capture_data_q[27]``, ...)
   * - worst setup after the routed repairs, nominal extraction without fill
     - +0.844 ns
     - +0.957 ns
   * - worst hold after the routed repairs
     - +0.080 ns
     - +0.085 ns

The top's own cells were measured in the same kind of OpenSTA session with the top's sign-off libraries and
activity. The new top's repair buffers have other names than in release 1.1, so 8,648 of its pins had no
activity, and only the clock rows compare:

.. list-table::
   :header-rows: 1

   * - Top's own cells, flow basis (mW)
     - release 1.1
     - with recovery
   * - clock leaves
     - 3.463
     - 2.824
   * - clock tree above the leaves
     - 3.014
     - 2.426
   * - registers
     - 11.326
     - 11.248

These rows also hold the change of the top's tree between the two builds (399 against 376 cells above the
leaves), so they show the stage's share only roughly. A cleaner estimate comes from sign-off's own release 1.1
top, with its netlist, typical parasitics and activity, where every one of the 793 leaves was made one size
smaller in the session (``replace_cell``), without the slew check that keeps nine of them in the flow:

.. list-table::
   :header-rows: 1

   * - Top's own cells, sign-off basis (mW)
     - release 1.1
     - leaves one size smaller
     - Saving
   * - clock leaves
     - 3.411
     - 2.584
     - 0.827
   * - clock tree above the leaves
     - 2.776
     - 2.652
     - 0.124
   * - registers
     - 11.317
     - 11.259
     - 0.058
   * - all own cells
     - 21.708
     - 20.685
     - 1.023

The worst clock pin slew of the flops at the typical corner was then 0.109 ns. With the tiles' 1.19 mW, the
stage is worth about 2.2 mW of the top's 78.9 mW.

Not checked
-----------

- The top was not filled, and neither sign-off nor the clock report nor the flat timing was run on it. The
  memory lead (0 to 0.3 ns), the domain skew and the tracker loop in each tile instance are therefore open at
  the top, and the top's power has no sign-off figure.
- At the tile only the power and timing groups of sign-off were run. The stage changes the sizes of clock cells
  and adds hold buffers, so equivalence, DRC, LVS and the gate-level runs are expected to pass, but they were not
  run.
- The tile's hold at the fast corner fell from +0.076 to +0.071 ns, and its clock latency rose by 12 ps.
- At the top the stage moved the mean clock latency at the slow corner from 2.499 to 2.588 ns on global routes,
  and its hold repair left +0.061 ns there, under the +0.082 ns it started from. The routed repairs brought hold
  back to +0.085 ns.
