top-07: planned scan enable and compute reset trees
===================================================

Up to ``top-06`` the scan enable and the compute reset were buffered by the flow's repairs, from the fanout
limit alone. At the top both came out as chains of small buffers, 34 and 32 levels deep, and the reset
synchronizer with its test-mode bypass stood in the middle of the south band, so the shift-mode reset had only
0.62 ns of flat margin (``top-04-reset``). The scan enable was never timed, because both modes held it by case
analysis.

Both nets are now built as planned trees in the placement stage of each level (``flow/common/net_tree.tcl``).
After global placement the buffers that the placer and synthesis left on the net are taken out, and the loads
are grouped by location, at most eight to a group (the kit's fanout limit), with a buffer in the middle of each
group. The buffers are grouped again the same way until the root can drive them all, so every load sits the
same number of levels below the root. At the top no group spans two columns, so each column has a subtree of its
own, and a root branch that ends more than 500 um away gets a ``sg13g2_buf_16`` repeater every 500 um along the
middle of the south band. The trees are then held, so that the later repairs neither chain them nor make them
smaller. The synchronizer and the bypass now stand 12 um from ``rst_n`` at the southwest corner, with the
reset tree's root buffer beside them. The shift constraints give ``scan_en`` the 10 ns port budget of the shift
mode against both clocks, instead of a case value, and ``test_mode`` stays a case value.

Both levels were rebuilt from synthesis with the committed flow. The figures before are from the layout of
commit ac37557 (the one of ``top-06-signoff``), rebuilt in a scratch folder and read with the same report. Tree
figures count the buffers and levels from the port's own net (for the reset at the top, from the bypass output).
Timing is the flat timing of the routed top with each tile's netlist and parasitics (``make top-flat-timing``),
slow corner for setup and recovery, fast corner for hold and removal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top ``scan_en``: buffers, area, levels
     - 1,219, 9,039 um2, 34
     - 858, 14,615 um2, 13 (4 tree levels, up to 6 repeaters, port buffer)
   * - top compute reset from the bypass: buffers, area, levels
     - 1,125, 9,752 um2, 32
     - 735, 12,733 um2, 13 (root buffer, up to 6 repeaters, 4 tree levels)
   * - ``rst_n`` pin to the bypass: buffers
     - 10
     - 3
   * - tile ``scan_en``: buffers, area, levels
     - 334, 2,390 um2, 11
     - 272, 4,353 um2, 4
   * - tile ``rst_n``: buffers, area, levels
     - 311, 2,390 um2, 15
     - 270, 4,324 um2, 4
   * - reset insertion at the top, slow (root to the latest top flop or tile pin)
     -
     - 2.340 ns
   * - reset insertion inside each tile, slow (tile pin to its flops)
     - 3.6 ns (``u_tile3``)
     - 0.914, 1.013, 1.034, 1.024 ns (``u_tile0`` to ``u_tile3``)
   * - shift-mode reset, worst flat slack (slow)
     - +0.620 ns
     - +4.205 ns (``u_tile3``)
   * - ``scan_en`` insertion, slow (port to the latest top end, tile pin to the tile's ends)
     -
     - 2.653 ns; 0.942, 1.044, 1.083, 0.948 ns
   * - functional setup, flat (slow)
     - +0.966 ns
     - +0.930 ns
   * - hold, flat (fast)
     - +0.039 ns
     - +0.042 ns
   * - tracker loop in every tile instance (slow, one cycle, no exception)
     - +1.148 ns
     - +1.160 ns

The trees have fewer buffers than the chains they replace but more area, because their upper levels use
``sg13g2_buf_8`` and ``sg13g2_buf_16`` and their leaves ``sg13g2_buf_4``, where the repairs had used the
smallest buffers. The tile's pin-side antenna diode joins some leaf nets at the top, which then have nine pins.

Recovery and removal of the compute reset and the scan enable, flat, by level (``reports/flat_func.rpt`` and
``reports/flat_shift.rpt`` of the top's build; setup stands for recovery and hold for removal at reset ends)::

   compute reset (recovery/removal) top: 4890 ends, insertion 2.340 ns, setup slow 4.657 ns, hold fast 0.172 ns
   compute reset (recovery/removal) u_tile0: 1878 ends, insertion 0.914 ns, setup slow 4.991 ns, hold fast 0.954 ns
   compute reset (recovery/removal) u_tile1: 1878 ends, insertion 1.013 ns, setup slow 4.095 ns, hold fast 1.257 ns
   compute reset (recovery/removal) u_tile2: 1878 ends, insertion 1.034 ns, setup slow 3.980 ns, hold fast 1.195 ns
   compute reset (recovery/removal) u_tile3: 1878 ends, insertion 1.024 ns, setup slow 3.905 ns, hold fast 1.267 ns
   shift: compute reset top 4.996 ns, u_tile0 5.246, u_tile1 4.358, u_tile2 4.313, u_tile3 4.205 ns (slow; rst_n
          has no hold bound in shift mode)
   shift: scan enable top: 5797 ends, setup slow 26.035 ns, hold fast 0.316 ns
   shift: scan enable u_tile0 to u_tile3: setup slow 25.031 ns at worst, hold fast 0.677 ns at worst

The clock report of the routed top (``make top-clock-check``) gives an insertion of 2.601 ns and a skew of
0.359 ns over the whole ``clk`` domain with the tiles and the memories, and each memory's clock 0.117 to
0.141 ns ahead of its read flops. The scan shift check passes on the routed tile and the routed top.

Two faults were found on the way and mended. The sign-off command's own timing run crashed with a segmentation
fault inside its exception matching on a ``-through`` net exception that the first shift constraints had, which
kept the launch of ``scan_en`` by one clock from the other clock's flops. The shift constraints now give
``scan_en`` a budget on ``clk`` only, and the bound of the crossings into ``hclk`` starts at ``clk``'s registers,
so ``scan_en`` is timed to the ``hclk`` flops at 40 ns like any other path. Sign-off's electrical check then
found a flop left on the ``scan_en`` port net beside the buffer that the timing-driven placer had put there, so
a port whose own net feeds more than one buffer now gets a new port buffer of its own.

What was not done: the fabric reset ``hresetn`` is still buffered by the repairs, since it reaches only the AHB
logic at the west end.

The placed tile's gate check in CI then found the tree buffers with their supply pins on no net until the fill
stage joined them. They are now joined before they are legalized, which moved the legalized cells a little and
changed the clock tree, so the final figures of both levels are those of ``release-1.0``.
