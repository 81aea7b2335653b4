release-1.3: spare cells for metal-only changes, and the open findings of release 1.2
=====================================================================================

Release 1.3 is the base that a chip takes to the fab. Both levels now carry spare cells, designed for the
changes that a block of this kind receives late, so that a later release can change the function in the metal
layers alone. The base layers of both levels' signed-off GDS are held by committed digests, the metal-only ECO
stage is written and rehearsed (run eco-01-rehearsal), and the open findings of release 1.2 were worked on:
the scan_en tree is planned again (Q1), the mutant survivors got proofs where no port sees them (Q2), the
record's idle table has a generator that stops on a bad field (Q3), and the clk trunk's stability was
measured on this release's placement (Q4, run top-10-trunk-stability). Function, throughput, latency, every
port's cycle behaviour, both outlines and the locked limits are as released. The tile's core height is now fixed
at the release-1.2 value instead of following the synthesized area.

Run
---

Commit a05197e was cloned afresh beside the locked limits, with build/ linked to an empty folder and an empty
home folder, and built and signed off by make signoff THREADS=8 SIGNOFF_FLAGS=--record (run release-1.3).
Both sign-offs passed in 81 minutes:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 5 s
   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  power        4 of 4 items passed, 175 s
   PASS  lvs          12 of 12 items passed, 797 s
   PASS  drc          3 of 3 items passed, 2453 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record

The project's checks then stopped twice on the spares, each time in a check of the project's own:

- The placement gate check (make tile-gate) failed on 46 unclocked register pins, the tile's spare flops.
  The timer propagates the tied-low enable through the spare clock gate, so no clock edge reaches the flops
  behind it. Sign-off's constrained check passed on the same layout, since it finds the flops on the clock
  network. The gate check now judges unclocked register pins by name: spares are counted, any other one fails,
  and a new bad case cuts one clock gate's 132 registers off their clock (commit 2dc8291).
- The worst-path sessions (make worst-paths) took the 391 open outputs of the tile's spares for loaded
  drivers without parasitics (commit f0d587d).

With both fixes, every remaining project check passed on the same build: the clock report and its tightened
run, flat timing in both modes, the reset check and its broken variant, the view check and its bad cases, the
fill, lanes and feed-point bad cases, the GatPoly fill bound, the worst paths, scan shift at both levels and the
broken chain, the spare scan cases, the base-layer check against the committed digests and its three bad copies,
and the idle table's bad case.

Run release-1.3b then built the tagged commit whole in one go (see the end of this record).

Spare cells
-----------

The plan is in the specification's implementation section (Spare cells) and the integration guide (Spare
cells). The stage runs after global placement and the scan stitching (flow/common/spares.tcl, sites from
scripts/spare_sites.py). Figures are from the final DEFs of this run, counted by scripts/spare_picture.py,
which also drew the pictures (spare groups red, spare clock gates and the tree buffers behind them blue).

.. list-table::
   :header-rows: 1

   * - Figure
     - tarpon_tile
     - tarpon_sf
   * - reach from any logic cell to its group
     - 100 um (99.2 um worst, 99% within 85.3 um, median 46.4 um)
     - 110 um (109.9 um worst, 99% within 102.5 um, median 53.1 um)
   * - groups (first grid pitch 140 um)
     - 23
     - 145
   * - spare flops (sg13g2_dfrbp_1)
     - 46, 2 a group
     - 154: 145 on clk, 9 on hclk in the groups among both clocks' cells
   * - logic a group: inv, nand2, nor2, a21oi, o21ai, mux2, xor2, buf_2, dlygate4sd3, antennanp
     - 2, 2, 2, 1, 1, 1, 1, 1, 1, 2
     - 1 each
   * - tie cells
     - 95 tielo (at most 8 inputs each), 23 tiehi
     - 445 tielo, 145 tiehi
   * - spare clock gates (sg13g2_lgcp_1, enable tied low), flops a gate
     - 3, at most 16
     - 10 (9 clk, 1 hclk), at most 16, with 30 planned tree buffers behind them
   * - spare cells, area
     - 489, 6,280 um2 (2.64% of the other cells)
     - 2,234, 27,916 um2 (4.72% of the other cells)
   * - sign-off's utilisation, without and with the spares
     - 62.4% and 64.0%
     - 68.9% and 72.2%
   * - spare cells' own power at the workload (sign-off's instance figures)
     - 5.85 uW (the gates' clock pins 5.78 uW, leakage 0.068 uW)
     - 18.66 uW (gates 18.31 uW, leakage 0.335 uW)

.. image:: tile-spares.png
   :alt: the tile with its spare groups marked
   :width: 420

.. image:: top-spares.png
   :alt: the top with its spare groups marked
   :width: 640

Each spare flop has its clock (through its gate) and its reset (the tile's rst_n tree, the top's compute
reset tree for clk flops and hresetn tree for hclk flops) wired already, so a change needs no free
load on a tree. The spares together cost 4 x 5.85 + 18.66 = 42 uW of their own. The power figure rose by
0.14 mW, from 74.60 to 74.74 mW, which also holds the extra load of the gates on the trees and the placement's
changes. The goal's margin is now 0.26 mW.

The top needs about six times the tile's groups for two and a half times its cell area, because its logic lies
in bands of 70 to 300 um across the die. A reach of 100 um, as in the tile, took 175 groups (5.6% of the cell area) in a trial
on this placement, so the top's reach is 110 um and its groups are smaller. Its area stays above the 2 to 4% that
the plan estimated. The size targets count no spare cell: sign-off's synth_cells and registers are as in
release 1.2, and the counts of placed cells below are given with and without them.

Base-layer digests
------------------

views/base/tarpon_tile.base.txt and views/base/tarpon_sf.base.txt hold the digests of every layer and
datatype below Metal1 of both levels' GDS, Activ and GatPoly fill included, written by make base-digest
(scripts/base_layers.py) from the development build of the release's inputs. This run's GDS of both levels
matched them (make base-check), so the digests are those of the signed-off GDS, and the three bad copies of
the top's GDS were rejected (a cell moved by 3 um on Activ, GatPoly, Cont, pSD and NWell; one Activ fill shape
removed; one NWell shape grown). The tile has 8 base layers in its GDS and the top 12, of 240 that the kit names.

Before and after
----------------

Both columns are sign-off figures of a whole clean build: release-1.2 and this run. Power is at the
workload, typical corner; slack at the slow corner and hold at the fast corner. The tables are generated by
scripts/release_table.py from this run's sign-off reports and release 1.2's record.

.. Generated by python3 scripts/release_table.py from the sign-off reports of run release-1.3

.. list-table:: tarpon_tile
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - power at the workload (mW)
     - 9.76
     - 9.79
   * - clock tree (mW)
     - 1.556
     - 1.566
   * - registers (mW)
     - 6.192
     - 6.166
   * - logic (mW)
     - 2.013
     - 2.054
   * - macros: SRAMs, and tiles at the top (mW)
     - 0.000
     - 0.000
   * - leakage (mW)
     - 0.003
     - 0.003
   * - setup slack, slow (ns)
     - +1.015
     - +0.978
   * - hold slack, fast (ns)
     - +0.072
     - +0.064
   * - clock latency (ns)
     - 0.933
     - 0.911
   * - clock skew (ns)
     - 0.149
     - 0.092
   * - clock slew (ps)
     - 86
     - 82
   * - cells after synthesis
     - 12590
     - 12590
   * - cells placed
     - 14069
     - 14539
   * - registers
     - 1878
     - 1878
   * - cell area (um2)
     - 237022
     - 243948
   * - utilisation (%)
     - 62.2
     - 64.0
   * - wire length (um)
     - 493846
     - 500088
   * - IR drop (%)
     - 0.035
     - 0.032

.. list-table:: tarpon_sf
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - power at the workload (mW)
     - 74.60
     - 74.74
   * - clock tree (mW)
     - 5.320
     - 5.294
   * - registers (mW)
     - 10.176
     - 10.180
   * - logic (mW)
     - 3.176
     - 3.240
   * - macros: SRAMs, and tiles at the top (mW)
     - 55.927
     - 56.027
   * - leakage (mW)
     - 0.075
     - 0.073
   * - setup slack, slow (ns)
     - +1.001
     - +1.000
   * - hold slack, fast (ns)
     - +0.073
     - +0.053
   * - clock latency (ns)
     - 2.245
     - 2.248
   * - clock skew (ns)
     - 0.295
     - 0.355
   * - clock slew (ps)
     - 99
     - 100
   * - cells after synthesis
     - 18408
     - 18408
   * - cells placed
     - 29376
     - 31519
   * - registers
     - 5649
     - 5649
   * - cell area (um2)
     - 585984
     - 619567
   * - utilisation (%)
     - 71.6
     - 72.2
   * - wire length (um)
     - 2952510
     - 3029462
   * - IR drop (%)
     - 0.175
     - 0.175


Placed cells without the spares: tile 14,050 (14,539 with them), top 29,285 (31,519). Cell area without them:
tile 237,668 um2, top 591,651 um2. The tile's setup slack fell by 37 ps and its hold by 8 ps, the top's hold by
20 ps, all positive. The top's clk skew at the slow corner rose from 0.406 to 0.481 ns (limit 0.7 ns), with
the latest top register at 2.466 ns against 2.381 ns. Its cause was not traced.

Clock, resets and the scan_en tree
--------------------------------------

From the project's flat clock report and flat timing on the filled top with extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - clk insertion and skew, slow (limits 5.1 and 0.7 ns)
     - 2.381 and 0.406 ns
     - 2.466 and 0.481 ns (1.985 to 2.466 ns)
   * - tiles' registers, slow
     - 2.033 to 2.162 ns
     - 2.012 to 2.127 ns
   * - SRAM clock ahead of its read-data flops, slow (0 to 0.3 ns)
     - 0.197 to 0.272 ns
     - 0.200 to 0.280 ns
   * - clk insertion and skew, fast
     - 0.969 and 0.169 ns
     - 0.989 and 0.191 ns
   * - hclk insertion and skew, slow
     - 1.324 and 0.107 ns
     - 1.385 and 0.196 ns
   * - functional setup and hold, flat
     - +0.923 and +0.081 ns
     - +0.882 and +0.072 ns
   * - shift setup and hold, flat
     - +3.653 and +0.081 ns
     - +4.119 and +0.072 ns
   * - compute reset recovery (worst level) and removal (top)
     - +3.380 and +0.154 ns
     - +3.707 and +0.158 ns
   * - fabric reset recovery and removal
     - +5.758 and +0.288 ns
     - +5.786 and +0.250 ns
   * - tracker loop, every tile
     - +1.008 ns
     - +0.955 ns
   * - scan_en tree at the top: cells, levels (routed)
     - 1,045 buffers, 30 levels
     - 865 buffers and one inverter, 12 levels (4 planned levels, repeaters, the inverted branch)
   * - scan_en insertion at the top, slow, flat
     - 8.46 ns
     - 2.96 ns
   * - scan_en setup and hold, shift (top)
     - +20.65 and +0.087 ns
     - +26.04 and +0.086 ns
   * - scan_en tree in the tile: cells, levels, insertion
     - 271 buffers, 3 levels, 1.00 ns (placed)
     - the same; 1.03 to 1.20 ns flat, by tile

Q1: synthesis of the gated RTL gates two SRAM enables (rd_en & ~scan_en, wr_en & ~scan_en in the histogram
memory wrapper) through an and4 and an o21ai that take scan_en inverted, so an inverter hung on the port. The
planner gave up on a net with a sink behind an odd number of inverters, and the repairs chained the net. The
planner now takes out every buffer and inverter behind the port, plans the tree of the 5,783 true sinks, and hangs
the 2 inverted ones on one inverter at the root with a small tree of their own (plan_polarity_trees in
flow/common/net_tree.tcl). The tile has no inverted sink, and its tree is as before.

Q4: the shipped clock tree script on the four pairings of the release-1.2 and release-1.3 placements and tile
views kept insertion within 0.024 ns and skew within 0.049 ns on global routes (0.018 and 0.067 ns on placement
estimates), inside the 0.1 ns aimed at (run top-10-trunk-stability).

Worst paths
-----------

The three worst paths of each level and mode (make worst-paths), from sign-off's netlists and parasitics,
and of the flat block with the tiles' own netlists and the metal fill:

.. code-block:: text

   Worst paths of tile (times in ns)

   func mode, setup at slow_1p08V_125C: worst +0.9781 ns, sign-off +0.9781 ns, difference 0.0000 ns

     start                         end                                   check  launch  capture  stages  cell   wire   external  slack   limited by
     scale_shift_q[0]$_DFF_PN0_/Q  u_tracker.timing_q[6]$_DFFE_PN0P_/D   setup  0.979   0.888    38      6.720  0.022  -         +0.978  tracker adder chain
     scale_shift_q[0]$_DFF_PN0_/Q  u_tracker.timing_q[14]$_DFFE_PN0P_/D  setup  0.979   0.885    37      6.626  0.021  -         +1.078  tracker adder chain
     scale_shift_q[0]$_DFF_PN0_/Q  u_tracker.timing_q[12]$_DFFE_PN0P_/D  setup  0.979   0.885    37      6.621  0.020  -         +1.084  tracker adder chain

   func mode, hold at fast_1p32V_m40C: worst +0.0642 ns, sign-off +0.0642 ns, difference 0.0000 ns

     start                end                            check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[35]        candidate_q[35]$_DFF_PN0_/D    hold   0.379   0.422    1       0.055  0.005  0.000     +0.064  hold at a port register
     cfg_score_limit[15]  score_limit_q[15]$_DFF_PN0_/D  hold   0.379   0.401    1       0.044  0.003  0.000     +0.069  hold at a port register
     cand_data[34]        candidate_q[34]$_DFF_PN0_/D    hold   0.379   0.421    1       0.059  0.005  0.000     +0.069  hold at a port register

   shift mode, setup at slow_1p08V_125C: worst +26.3755 ns, sign-off +26.3755 ns, difference 0.0000 ns

     start       end                                   check  launch  capture  stages  cell   wire   external  slack    limited by
     cfg_load_t  u_history.older_q[7][11]$_DFF_PN0_/D  setup  0.956   0.873    11      2.921  0.034  10.000    +26.375  input budget
     cfg_load_t  u_history.older_q[7][1]$_DFF_PN0_/D   setup  0.956   0.867    11      2.905  0.033  10.000    +26.386  input budget
     cfg_load_t  u_history.older_q[6][11]$_DFF_PN0_/D  setup  0.956   0.867    11      2.904  0.034  10.000    +26.389  input budget

   shift mode, hold at fast_1p32V_m40C: worst +0.0642 ns, sign-off +0.0642 ns, difference 0.0000 ns

     start                end                            check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[35]        candidate_q[35]$_DFF_PN0_/D    hold   0.379   0.422    1       0.055  0.005  0.000     +0.064  hold at a port register
     cfg_score_limit[15]  score_limit_q[15]$_DFF_PN0_/D  hold   0.379   0.401    1       0.044  0.003  0.000     +0.069  hold at a port register
     cand_data[34]        candidate_q[34]$_DFF_PN0_/D    hold   0.379   0.421    1       0.059  0.005  0.000     +0.069  hold at a port register

.. code-block:: text

   Worst paths of top (times in ns)

   func mode, setup at slow_1p08V_125C: worst +0.9999 ns, sign-off +0.9999 ns, difference 0.0000 ns

     start                                   end                                     check  launch  capture  stages  cell   wire   external  slack   limited by
     u_fifo1.u_sram_low.u_macro/B_DOUT[27]   u_fifo1.capture_data_q[27]$_DFF_PP0_/D  setup  2.132   2.124    1       6.945  0.000  -         +1.000  SRAM read access
     u_fifo0.u_sram_high.u_macro/B_DOUT[23]  u_fifo0.capture_data_q[55]$_DFF_PP0_/D  setup  2.070   2.066    1       6.941  0.000  -         +1.000  SRAM read access
     u_fifo0.u_sram_low.u_macro/B_DOUT[21]   u_fifo0.capture_data_q[21]$_DFF_PP0_/D  setup  2.053   2.049    1       6.940  0.000  -         +1.001  SRAM read access

   func mode, hold at fast_1p32V_m40C: worst +0.0532 ns, sign-off +0.0532 ns, difference 0.0000 ns

     start                                    end                               check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist3.earlier_write_q[31]$_DFF_PP0_/Q  u_hist3.u_sram.u_macro/A_DIN[31]  hold   0.924   0.936    5       0.392  0.010  -         +0.053  hold at SRAM input
     u_hist3.in_bin_q[6]$_DFF_PP0_/Q          u_hist3.u_sram.u_macro/B_ADDR[6]  hold   0.923   0.936    4       0.362  0.008  -         +0.054  hold at SRAM input
     u_hist1.earlier_write_q[31]$_DFF_PP0_/Q  u_hist1.u_sram.u_macro/A_DIN[30]  hold   0.894   0.923    5       0.415  0.009  -         +0.057  hold at SRAM input

   shift mode, setup at slow_1p08V_125C: worst +4.5197 ns, sign-off +4.5197 ns, difference 0.0000 ns

     start  end                                       check                launch  capture  stages  cell   wire   external  slack   limited by
     rst_n  u_seg1.east_data_q[40]$_DFF_PP0_/RESET_B  recovery, max_delay  -       -        16      2.835  0.719  0.000     +4.520  reset bound of one period
     rst_n  u_seg1.east_data_q[33]$_DFF_PP0_/RESET_B  recovery, max_delay  -       -        16      2.835  0.719  0.000     +4.521  reset bound of one period
     rst_n  u_seg1.east_data_q[41]$_DFF_PP0_/RESET_B  recovery, max_delay  -       -        16      2.835  0.719  0.000     +4.521  reset bound of one period

   shift mode, hold at fast_1p32V_m40C: worst +0.0532 ns, sign-off +0.0532 ns, difference 0.0000 ns

     start                                    end                               check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist3.earlier_write_q[31]$_DFF_PP0_/Q  u_hist3.u_sram.u_macro/A_DIN[31]  hold   0.924   0.936    5       0.392  0.010  -         +0.053  hold at SRAM input
     u_hist3.in_bin_q[6]$_DFF_PP0_/Q          u_hist3.u_sram.u_macro/B_ADDR[6]  hold   0.923   0.936    4       0.362  0.008  -         +0.054  hold at SRAM input
     u_hist1.earlier_write_q[31]$_DFF_PP0_/Q  u_hist1.u_sram.u_macro/A_DIN[30]  hold   0.894   0.923    5       0.415  0.009  -         +0.057  hold at SRAM input

.. code-block:: text

   Worst paths of flat (times in ns)

   func mode, setup at slow_1p08V_125C: worst +0.8826 ns, sign-off +0.9999 ns, difference 0.1173 ns, flat timing +0.882 ns

     start                                 end                                          check  launch  capture  stages  cell   wire   external  slack   limited by
     u_tile2/scale_shift_q[0]$_DFF_PN0_/Q  u_tile2/u_tracker.timing_q[6]$_DFFE_PN0P_/D  setup  2.192   1.986    38      6.837  0.003  -         +0.883  tracker adder chain
     u_tile0/scale_shift_q[0]$_DFF_PN0_/Q  u_tile0/u_tracker.timing_q[6]$_DFFE_PN0P_/D  setup  2.186   1.981    38      6.837  0.003  -         +0.883  tracker adder chain
     u_tile1/scale_shift_q[0]$_DFF_PN0_/Q  u_tile1/u_tracker.timing_q[6]$_DFFE_PN0P_/D  setup  2.189   1.984    38      6.837  0.003  -         +0.883  tracker adder chain

   func mode, hold at fast_1p32V_m40C: worst +0.0716 ns, sign-off +0.0532 ns, difference 0.0185 ns, flat timing +0.072 ns

     start                                    end                               check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist3.earlier_write_q[31]$_DFF_PP0_/Q  u_hist3.u_sram.u_macro/A_DIN[31]  hold   0.866   0.871    5       0.410  0.005  -         +0.072  hold at SRAM input
     u_hist1.earlier_write_q[31]$_DFF_PP0_/Q  u_hist1.u_sram.u_macro/A_DIN[30]  hold   0.833   0.855    5       0.427  0.005  -         +0.073  hold at SRAM input
     u_hist3.in_bin_q[6]$_DFF_PP0_/Q          u_hist3.u_sram.u_macro/B_ADDR[6]  hold   0.867   0.872    4       0.387  0.005  -         +0.077  hold at SRAM input

   shift mode, setup at slow_1p08V_125C: worst +4.1189 ns, sign-off +4.5197 ns, difference 0.4008 ns, flat timing +4.119 ns

     start  end                                              check                launch  capture  stages  cell   wire   external  slack   limited by
     rst_n  u_tile2/g_side[6].u_side.q[3]$_DFF_PN0_/RESET_B  recovery, max_delay  -       -        17      3.758  0.186  0.000     +4.119  reset bound of one period
     rst_n  u_tile2/g_side[4].u_side.q[2]$_DFF_PN0_/RESET_B  recovery, max_delay  -       -        17      3.758  0.186  0.000     +4.119  reset bound of one period
     rst_n  u_tile3/g_side[6].u_side.q[3]$_DFF_PN0_/RESET_B  recovery, max_delay  -       -        18      3.721  0.222  0.000     +4.120  reset bound of one period

   shift mode, hold at fast_1p32V_m40C: worst +0.0716 ns, sign-off +0.0532 ns, difference 0.0185 ns, flat timing +0.072 ns

     start                                    end                               check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist3.earlier_write_q[31]$_DFF_PP0_/Q  u_hist3.u_sram.u_macro/A_DIN[31]  hold   0.866   0.871    5       0.410  0.005  -         +0.072  hold at SRAM input
     u_hist1.earlier_write_q[31]$_DFF_PP0_/Q  u_hist1.u_sram.u_macro/A_DIN[30]  hold   0.833   0.855    5       0.427  0.005  -         +0.073  hold at SRAM input
     u_hist3.in_bin_q[6]$_DFF_PP0_/Q          u_hist3.u_sram.u_macro/B_ADDR[6]  hold   0.867   0.872    4       0.387  0.005  -         +0.077  hold at SRAM input

Findings of release 1.2
-----------------------

- Q1, the scan_en tree: planned again at the top, above.
- Q2, mutant survivors: run mutants-r13. Proofs under tests/proofs show that tile 91 and 96 and top 17
  (registers that lose their reset) change no output in functional mode, and that top 23 leaves the lane's score
  unchanged for every fit vector on the fit's lattice. Tile 18 is covered by the existing history proofs. Tile 21
  and top 30, 90, 98 and 100 stay survivors: 21 is argued unobservable by arithmetic, but its proofs did not end
  within 900 s, and 30, 90, 98 and 100 change only what the interface specification leaves free, which no test
  in the one run that reads no locked case (registers) could reach. The sign-off draw is unchanged (tile 28 of
  30 and 18 of 20, top 27 of 30 and 17 of 20).
- Q3, the idle table: scripts/idle_table.py writes it from the power reports and stops on an unparsed or
  unexpanded field (make idle-table-bad). Release 1.2's shares were corrected from run release-1.2-idle:
  tiles 3.19 mW, top clock tree 4.79 mW. This record's before-and-after tables have a generator of the same kind
  (scripts/release_table.py, make release-table-bad).
- Q4, the trunk's stability: above.

Open and not checked
--------------------

- The top's spares take 4.72% of its cell area, above the 2 to 4% estimated, for a reach of 110 um rather than
  100 um (see Spare cells).
- The flow's timer sees the spare flops as unclocked, while sign-off's constrained check passes them. The
  project's gate check knows them by name.
- Five mutants survive with their reasons (Q2). Tile 21's arithmetic argument has no finished proof, and top 23's
  proof assumes the fit's lattice, which its proof on the fit did not finish.
- The goal's margin is 0.26 mW (74.74 of 75.0 mW). Enabling a spare clock gate adds its flops' and tree's clock
  power, about 0.1 to 0.2 mW for sixteen flops.
- The top's clk skew rose to 0.481 ns, with its cause not traced.
- Sign-off's extraction leaves the metal fill out; Activ and GatPoly fill is bounded, not extracted. The stricter
  antenna deck was not run on this release's GDS.
- make idle-power was not run on this release.

Whole clean build of the release
--------------------------------

Run ``release-1.3b``: commit f0d587d cloned afresh beside the locked limits, ``build/`` linked to an empty folder,
an empty home folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, started at 20:52 and ended with exit 0
at 22:04 (72 minutes). Both sign-offs passed and every project check of ``make signoff`` passed, each bad case
rejected, the base-layer check among them:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  power        4 of 4 items passed, 181 s
   PASS  lvs          12 of 12 items passed, 664 s
   PASS  drc          3 of 3 items passed, 2194 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record
   == base: every base layer matches its digest

``--record`` rewrote ``runs/signoff.csv`` unchanged, so the figures equal those of ``release-1.3``, and the worst
paths and the clock report gave the same lines. Tag ``v1.3`` is on the commit that records this run. Its build
inputs are those of f0d587d; the commits between change only documents, run records, the notes of the check
cases and the ECO's change list and targets, which ``make signoff`` does not read.

