top-11-skew-trace: why the top's clk skew rose in release 1.3
=============================================================

The top's ``clk`` reaches 5,049 sinks: the top's registers, the 24 clock pins of the twelve SRAMs and the four
tiles, each tile counted with the clock tree path of its own timing view. In the project's flat clock report
(``make top-clock-check`` on the filled top with extracted wires, slow corner) the insertion rose from 2.381 ns
in run ``release-1.2b`` to 2.466 ns in run ``release-1.3b``, and the skew from 0.406 to 0.481 ns. This run finds
the sinks that set both figures and the input of release 1.3 behind the change. The tree that ships is not
changed, since the ECO in progress cannot move it.

Method
------

The two release commits were cloned into scratch folders, each with a build folder of its own, and built
through the top's fill (runs ``top-11-r12`` at b29fbea and ``top-11-r13`` at a4803c1). Their clock reports
repeat those of ``release-1.2b`` and ``release-1.3b`` to the last digit:

.. code-block:: text

   top-11-r12  -- clock report: slow_1p08V_125C, top registers 2.130 to 2.381 ns (mean 2.268), memory pins 1.975 to 2.091 ns
   top-11-r12  -- PASS skew/clk/slow   0.406 ns <= 0.700 ns  1.975 to 2.381 ns, tiles and memories included
   top-11-r13  -- clock report: slow_1p08V_125C, top registers 2.102 to 2.466 ns (mean 2.270), memory pins 1.985 to 2.084 ns
   top-11-r13  -- PASS skew/clk/slow   0.481 ns <= 0.700 ns  1.985 to 2.466 ns, tiles and memories included

A scratch script read each filled database with its extracted wires, timed every sink as the clock report
does, and walked the clock path of the earliest and the latest sink back to the ``clk`` pin, one cell at a
time, with the routed length of each net on the way. It also counted the cells and the routed wire of the whole
``clk`` network, with the spare gates' branches apart.

Two experiments then ran the committed stages from the clock tree stage to the fill on the placed database of
``top-11-r13``, with spare cells taken out of it by a second scratch script. Run ``top-11-nogates`` removes the
ten spare clock gates with their tie cells and the 154 spare flops. Run ``top-11-nospares`` removes all 2,204
spare cells. Placement was not run again, so every other cell stands where release 1.3 put it, and the tile
views, the tile's fixed height and the planned scan_en tree are those of release 1.3.

The latest sink
---------------

The earliest sink is a memory clock pin in both releases and moved by 10 ps (1.975 to 1.985 ns). The rise is
at the latest end. In both releases the latest sink is a register of a histogram flag group behind its clock
gate, on the south2 tap in release 1.2 and on the south3 tap in release 1.3. Its path in ``top-11-r13``, with
the arrival at each cell's output:

.. code-block:: text

   sg13g2_buf_16   clk_tap_south3                      net clk_tap_south3_net                  374.5 um  1.358
   sg13g2_buf_8    clk_tap_south3_net_split_0_0        net clk_tap_south3_net_split_0_0_net    712.7 um  1.532
   sg13g2_buf_1    clkbuf_leaf_3_clk_tap_south3_net    net clknet_leaf_3_clk_tap_south3_net     60.1 um  1.802
   sg13g2_slgcp_1  u_hist3.g_flag_group[7].u_gate.u_cell  net _01217__tree_root16418         13.3 um  2.037
   sg13g2_buf_8    _01217__tree_root16758              net _01217_                             587.2 um  2.215
   sg13g2_buf_4    _01217__tree_0_3                    net _01217__tree_0_3_net                277.0 um  2.464

The trunk and the tap bring the edge to that branch no later than in release 1.2 (1.53 ns against 1.57 ns). The
difference lies in the leaf buffer in front of the clock gate. It is an ``sg13g2_buf_1`` that drives five
flag-group gates and takes 0.270 ns, and the gate behind it then takes 0.235 ns on the slow edge it receives. In
``top-11-r12`` the leaf in front of the latest group is an ``sg13g2_buf_4`` that drives seven gates in 0.197 ns,
and its gate takes 0.184 ns.

That leaf left the clock tree stage as an ``sg13g2_buf_2``. The recovery stage (``flow/common/recover.tcl``)
steps every leaf of the clock tree down one size unless the slew at a register behind it would pass 0.150 ns.
For a leaf that drives clock gates, those registers sit behind the gates' own planned trees, so the leaf's own
output slew is never judged. A leaf of ``sg13g2_buf_8`` loses little in the step. The ``sg13g2_buf_2`` in front of
``u_hist3.g_flag_group[7]`` cost its registers 87 ps (2.379 against 2.466 ns on the same wires), 53 ps in the
leaf and 33 ps in the gate. On south3 in release 1.3, two ``sg13g2_buf_2`` leaves in front of five gates each
became ``sg13g2_buf_1`` and one ``sg13g2_buf_4`` in front of six became ``sg13g2_buf_2``. In release 1.2, every leaf
in front of three or more gates was an ``sg13g2_buf_8`` except one ``sg13g2_buf_4`` in front of four.
The recovery's own report of the registers on global routes shows the same step:

.. code-block:: text

   top-11-r12  -- recover_start: clk at slow_1p08V_125C, 5045 registers, latency 1.138 to 2.219 ns, mean 2.130 ns, skew 1.081 ns
   top-11-r12  -- recover_tree: clk at slow_1p08V_125C, 5045 registers, latency 1.138 to 2.297 ns, mean 2.169 ns, skew 1.159 ns
   top-11-r13  -- recover_start: clk at slow_1p08V_125C, 5045 registers, latency 1.134 to 2.241 ns, mean 2.128 ns, skew 1.107 ns
   top-11-r13  -- recover_tree: clk at slow_1p08V_125C, 5045 registers, latency 1.134 to 2.354 ns, mean 2.166 ns, skew 1.221 ns

The filled database of ``top-11-r13`` was timed again on the same extracted wires with the 22 leaves of both
clocks in front of clock gates given back their sizes from before the recovery. The skew is then 0.412 ns
(1.987 to 2.399 ns), and 0.389 ns for the same change (19 leaves) on ``top-11-r12``. With only
``clkbuf_leaf_3_clk_tap_south3_net`` given back, the skew is 0.462 ns, set by the group behind the next such leaf
(``clkbuf_leaf_5_clk_tap_south3_net``).

The cause
---------

The small leaves come with the spare clock gates. Their enables are tied low, so the timer passes no clock
edge through them, and the tree builder takes each spare gate's clock pin as a sink with no latency below it.
Nine of them hang on the ``clk`` taps, which reach 814 sinks in ``top-11-r13`` against 805 in ``top-11-r12`` and
``top-11-nogates``. On south3, ``spare_clock_gate_clk7`` stands on the same split net as the late leaf and is
reached at 1.536 ns, 0.93 ns ahead of the tap's latest register. The tree builder's log gives the south3 tap a
clock gate 819 ps ahead of its last register, against 640 ps in ``top-11-r12`` and 639 ps in
``top-11-nogates``. With the spare gates among its sinks it left the ``sg13g2_buf_2`` and ``sg13g2_buf_4`` leaves
in front of the flag groups of south3 described above. Without them (``top-11-nogates``) every leaf in front of
three or more gates left the clock tree stage as an ``sg13g2_buf_8``, and the recovery made none of them
smaller than ``sg13g2_buf_4``.

Taking the spare gates and flops out of release 1.3's placement brings the insertion back from 2.466 to
2.399 ns and the skew to 0.449 ns. Taking all spare cells out gives 2.370 and 0.411 ns, within 11 ps and 5 ps of
release 1.2. Both experiments keep the tile views, the tile's height and the scan_en tree of release 1.3, and the second
reaches release 1.2's skew with them, so none of those causes the rise. The tiles set neither end of the skew in any run.

.. list-table:: ``clk`` at the slow corner, filled top on extracted wires
   :header-rows: 1

   * - Figure
     - ``top-11-r12`` (release 1.2)
     - ``top-11-r13`` (release 1.3)
     - ``top-11-nogates``
     - ``top-11-nospares``
   * - insertion
     - 2.381 ns
     - 2.466 ns
     - 2.399 ns
     - 2.370 ns
   * - skew (earliest to latest)
     - 0.406 ns (1.975 to 2.381)
     - 0.481 ns (1.985 to 2.466)
     - 0.449 ns (1.950 to 2.399)
     - 0.411 ns (1.959 to 2.370)
   * - latest sink
     - ``u_hist2.g_flag_group[13].valid_q[7]``, 2.381 ns
     - ``u_hist3.g_flag_group[7].pending_q[6]``, 2.466 ns
     - ``u_seg0.east_data_q[33]``, 2.399 ns
     - ``u_fifo1.buffer0_data_q[19]``, 2.370 ns
   * - its levels, path wire
     - 14 (13 buffers, 1 gate), 6,493 um
     - 13 (12 buffers, 1 gate), 6,927 um
     - 13 (12 buffers, 1 gate), 7,804 um
     - 14 (13 buffers, 1 gate), 7,167 um
   * - earliest sink
     - ``u_hist1.u_sram`` A_CLK, 1.975 ns
     - ``u_fifo2.u_sram_low`` A_CLK, 1.985 ns
     - ``u_hist2.u_sram`` A_CLK, 1.950 ns
     - ``u_hist2.u_sram`` A_CLK, 1.959 ns
   * - its levels, path wire
     - 13 (13 buffers), 6,191 um
     - 12 (12 buffers), 7,481 um
     - 12 (12 buffers), 6,634 um
     - 12 (12 buffers), 6,638 um
   * - clock buffers (``buf_16``, ``buf_8``, ``buf_4``, ``buf_2``, ``buf_1``)
     - 979 (22, 171, 651, 94, 41)
     - 979 (22, 180, 600, 134, 43), and 27 on the spare branches
     - 975 (22, 161, 645, 100, 47)
     - 975 (22, 161, 642, 103, 47)
   * - clock gates
     - 104
     - 104, and 9 spare
     - 104
     - 104
   * - routed clock wire
     - 204,486 um
     - 204,586 um, and 24,951 um on the spare branches
     - 202,951 um
     - 202,864 um
   * - ``clk`` skew, fast
     - 0.169 ns
     - 0.191 ns
     - 0.174 ns
     - 0.172 ns
   * - ``hclk`` skew, slow
     - 0.107 ns
     - 0.196 ns
     - 0.117 ns
     - 0.118 ns

Levels count the cells from the ``clk`` pin to the sink. The path wire is the routed length of every net on the
path, whole nets. Buffers count the ``clk`` network from the pin to the registers and SRAM pins, the tap pads and
SRAM branches included. The spare branches are the spare gates' planned trees, which no clock edge reaches.

A later release that moves the tree could keep the spare gates off the tree builder's sinks, for example by
hanging them on the taps after the tree is built, and could keep the leaves in front of clock gates out of the
recovery's step. Neither was tried here.

Commands
--------

.. code-block:: text

   git clone -q REPOSITORY v12 && cd v12 && git checkout -q b29fbea
   ln -sfn BUILD12 build
   make tile-gds tile-views top-fill top-clock-check THREADS=4                  # top-11-r12

   (the same at a4803c1 in v13, build13)                                         # top-11-r13

   (v13a and v13b at a4803c1, each with a copy of build13)
   env PLACE_DB=build/tarpon_sf/place.odb SPARE_PATTERN='^spare_clock_gate_|^spare_g[0-9]+_(clk|hclk)_flop' \
     $(TOP_LAYOUT) scripts/skew_trace/unspare.tcl                         # in v13a
   env PLACE_DB=build/tarpon_sf/place.odb SPARE_PATTERN='^spare_' \
     $(TOP_LAYOUT) scripts/skew_trace/unspare.tcl                         # in v13b
   make top-fill top-clock-check THREADS=4                                       # top-11-nogates, top-11-nospares

   env FLOW_BUILD=/tmp/skew_scratch TILE_VIEWS=build/tarpon_tile/views CLOCK_DB=build/tarpon_sf/final.odb \
     CLOCK_PARASITICS=build/tarpon_sf/parasitics [RESTORE=leaf_sizes.txt] \
     $(TOP_LAYOUT) scripts/skew_trace/trace.tcl                           # path traces and re-timing

``$(TOP_LAYOUT)`` is the layout command of ``tools/top.mk``, with four threads. ``make top-clock-check`` builds
nothing itself and reads the newest of ``cts.odb`` and ``final.odb``, so each clone was first built to the fill.
In the experiments the stage runner found the place stage up to date and ran every stage from the clock tree
on. The scripts of the experiments (``trace.tcl``, ``unspare.tcl``, ``masters.tcl``, ``loads.tcl``) are in
``scripts/skew_trace/``. They are analysis scripts of this run and no make target runs them.

What was not checked or stays uncertain
---------------------------------------

- Each configuration was built once. The flow repeats itself exactly at a fixed thread count, but a small change
  of the placed database moves the routed skew by a few hundredths of a nanosecond. ``top-11-nogates`` and
  ``top-11-nospares`` have nearly the same tree (975 buffers each, clock wire within 90 um) and still differ by
  38 ps of skew at different sinks. The spare gates account for 67 ps of the 85 ps rise of insertion. The share
  of the spare logic cells that take placement sites is not separable from that spread.
- The spares were taken out of the placed database after the place stage, whose reset trees and repairs were
  planned with them. A placement without spares was not run.
- Release 1.2's tile views on release 1.3's placement were not taken through the fill. Run
  ``top-10-trunk-stability`` covered that pairing on global routes, and ``top-11-nospares`` keeps release 1.3's
  views and reaches release 1.2's skew.
- The ``hclk`` skew falls back in both experiments, which points to its one spare gate, but its paths were not
  traced. The typical and fast corners were read only from the clock report.
- No sign-off was run. The main build was read, never written.
- The release-1.2 record gives 875 ``clk`` buffers for a breakdown (22, 171, 651, 94, 41) that sums to 979. This
  run counts 979 with the same breakdown.
