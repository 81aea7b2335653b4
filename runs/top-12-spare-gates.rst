top-12-spare-gates: the spare clock gates off the tree builder's sinks
=====================================================================

Run ``top-11-skew-trace`` found two causes of the rise of the top's ``clk`` skew in release 1.3. The tree
builder took each spare clock gate's clock pin for a sink with no latency below it, and the recovery stage
stepped down leaf buffers in front of clock gates without judging the slew at the gates' clock pins. This run
takes the release 2.0 top (the lane mask in the RTL, the spare groups of 2.0) through the fill four times in the
development build, each time with one way of connecting the spare gates, and reads the project's clock report,
the trace script of ``top-11-skew-trace`` and sign-off's power, slack and clock checks.

Every build has the recovery's new rule (``top(recover_gate_slew)``). A leaf in front of clock gates keeps its
size where the slew at a gate's clock pin would pass 0.150 ns at the slow corner. The spare gates are taken off
their clock before the trunk is laid and connected again after the tree is built
(``top(spare_gates_after_tree)``). Only the place where they join changed between the builds.

The builds
----------

The first build hung each spare gate on the nearest leaf of its clock. ``spare_clock_gate_clk7`` stands at the
north edge of ``u_tile3`` and its nearest leaf was 316 um away. That leaf drives the clock root of
``u_fifo3.u_sram_low``, which then came 0.30 ns late, and the skew was 0.638 ns:

.. code-block:: text

   -- cts: spare_clock_gate_clk7 on clknet_leaf_2_clk_tap_north3_net, 315.7 um away
   -- trace: 5057 sinks, 1.958 to 2.596 ns, skew 0.638 ns
   sg13g2_buf_2   clkbuf_leaf_2_clk_tap_north3_net   net clknet_leaf_2_clk_tap_north3_net   970.8 um  2.071

The second build took the nearest branch above the leaves, a net that drives only tree buffers with room under
the fanout limit. It was stopped after routing, since the same gate moved only to the branch above that leaf
(routed wires without fill: skew 0.408 ns, still set by ``u_fifo3.u_sram_low``).

The third build drove each gate through a small buffer (``sg13g2_buf_2``) standing at the branch's nearest pin.
The branch then carries one more input pin and the buffer carries the wire. The skew with fill was 0.418 ns. At
the workload the ten buffers drew 58 uW, 16 uW of it in the one of ``spare_clock_gate_clk7``, which put the top
at 35.749 mW and the block at 74.89 mW, over release 1.4's 74.88 mW.

The fourth build, which the release keeps, moves each spare gate with its tie-low onto the branch's nearest pin
and connects it there. The wire from the gate to its own planned tree then lies behind the gate and does not
toggle while the gate is off. The largest move is 314 um for ``spare_clock_gate_clk7``, the others 12 to 131 um:

.. code-block:: text

   -- cts: spare_clock_gate_clk7 moved 313.7 um onto clknet_1_2__f_clk_tap_north3_net
   -- clock report: slow_1p08V_125C, top registers 2.114 to 2.360 ns (mean 2.236), memory pins 1.948 to 2.051 ns
   -- PASS skew/clk/slow     0.412 ns <= 0.700 ns  1.948 to 2.360 ns, tiles and memories included

.. list-table:: Development builds of the release 2.0 top, ``clk`` at the slow corner with fill
   :header-rows: 1

   * - Figure
     - nearest leaf
     - buffer on a branch
     - gate moved to a branch
   * - skew (project's clock report)
     - 0.638 ns
     - 0.418 ns
     - 0.412 ns
   * - insertion
     - 2.596 ns
     - 2.395 ns
     - 2.360 ns
   * - top's own power at the workload (sign-off, partial run)
     - not run
     - 35.749 mW
     - 35.657 mW
   * - sign-off setup / hold slack
     - not run
     - +0.781 / +0.048 ns
     - +0.897 / +0.035 ns
   * - sign-off clock slew (typical)
     - not run
     - 118 ps
     - 115 ps

The sinks at both ends
----------------------

In the kept build the earliest sink is the ``A_CLK`` pin of ``u_fifo0.u_sram_high`` at 1.948 ns, one buffer ahead
of its read flops by the memory's planned lead. The latest is ``u_hist0.g_flag_group[0].pending_q[8]`` at
2.360 ns, behind its flag group's clock gate on the south0 tap. The gate's planned tree drives a 668 um net from
its root buffer and a 321 um net from an ``sg13g2_buf_4`` leaf, which the recovery stepped down from
``sg13g2_buf_8`` within the slew limit at the registers. The skew is under 0.42 ns, so no further change was
tried.

.. code-block:: text

   sg13g2_slgcp_1  u_hist0.g_flag_group\[0\].u_gate.u_cell   net _01163__tree_root16216      5.2 um  1.927
   sg13g2_buf_8    _01163__tree_root16569                    net _01163_                   668.4 um  2.103
   sg13g2_buf_4    _01163__tree_0_0                          net _01163__tree_0_0_net      321.2 um  2.359

What was not checked
--------------------

- Each configuration was built once. The trace script of ``top-11-skew-trace`` reads the same database as the
  clock report and agrees with it to the picosecond.
- The sign-off figures come from partial runs (``--only power`` and ``--only slack,clocks,electrical``) on the
  development build. The tile counts at nothing in a partial power run, so the block's figures add release
  1.4's 4 x 9.786 mW.
- A spare gate now stands at a branch and not at its flops, so a change that turns it on clocks its flops
  through up to 314 um more wire. The rehearsal of the ECO stage on this base measures that case.
- The tile's three spare gates meet the same cause and were left as released.
- The release adds a hold repair of the scan shift mode after routing (record of run ``release-2.0``), which
  moves the kept build's figures a little: sign-off setup +0.795 ns, hold +0.091 ns, 74.815 mW, the skew
  unchanged at 0.412 ns.
