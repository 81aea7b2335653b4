release-1.2: a planned top clock distribution and power recovery at the full-rate workload
=========================================================================================

Release 1.1 drew 78.9 mW at the bench's full-rate workload. Release 1.2 brings it to 74.6 mW, under the goal
of 75.0 mW, with the function, the bench, the throughput, every sign-off limit and the SRAMs' accesses as
released. The power is measured as the locked limits now pin it at both levels: the bench's ``workload`` run,
whole, in the functional mode at the typical corner (1.20 V, 25 C), with each tile counted by its own run.

The work went bottom up. The breakdown of release 1.1 (run ``power-01``) found that gating the register groups
that the RTL holds could save 1.63 mW, under the 3.90 mW the goal needs, so the clock tree and the sizing had
to give the rest. The tile was gated (P3) and given the recovery stage (P4), and its views were frozen; the
top was then gated and given the recovery stage, and the planned ``clk`` trunk (P2) was built on the top's
final placement. Each step was measured with sign-off's power check alone (``--only power``) on the
development build, and the last row is this run:

.. list-table::
   :header-rows: 1

   * - Step
     - Tile (mW)
     - Top's own run (mW)
     - Whole block (mW)
   * - ``release-1.1b``
     - 10.077
     - 38.590
     - 78.90
   * - clock gates in the tile (P3), 2 groups of 11 flops
     - 10.051
     -
     -
   * - and the tile's recovery stage (P4), 295 of 302 leaves one size smaller
     - 9.761
     -
     -
   * - and the top's gates (16 gates, 332 flops) and recovery stage, old tree
     - 9.761
     - 36.096
     - 75.14
   * - and the planned ``clk`` trunk (P2), this run
     - 9.761
     - 35.554
     - 74.60

The top's own run holds its cells and the twelve SRAMs (16.88 mW, unchanged). The recovery stage alone on
release 1.1's top took 1.02 mW off its cells in the project's own power session (run ``power-02-recovery``), so
the top's gates gave about 1.5 mW of the 2.49 mW of that step, against 1.45 mW expected from the breakdown.
Downsizing logic on paths with slack saved nothing measurable, since the logic is nearly all of the smallest
sizes already (``power-02-recovery``).

Run
---

Commit 59ca95f was cloned afresh beside the locked limits, with ``build/`` linked to an empty folder and an empty
home folder, and built and signed off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 120 minutes. The
tile passed whole (SIGNOFF PASS, 28 checks). The top failed one check, ``rebuilt``, and make stopped there, before
the project's own checks:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 6 s
           fail views/tarpon_sf_slow_1p08V_125C.lib: 1 entries differ from build/handoff/tarpon_sf_slow_1p08V_125C.lib: (its groups)
   SIGNOFF FAIL tarpon_sf (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, faults, record

The committed timing models had been written from the development build, and they differed from the rebuilt
ones in the top's fill. Every layout stage of the top up to the routed layout gave the same files in both
builds, but the development build's fill had merged a tile GDS left from release 1.1: the tile had been
rebuilt through its fill and views, but not through its GDS stage, and the top's fill reads the tile's GDS as
it is. ``make signoff`` streams the tile's GDS before the top, so the clean build was the right one. Commit
6f2230b takes the five views from the clean build and changes nothing else.

The clean build was then carried on with 6f2230b checked out: the top's whole sign-off again
(``make top-signoff SIGNOFF_FLAGS=--record``, which reran nothing of the layout) and every project check of
``make signoff``. This is run ``release-1.2``.

Run ``release-1.2b`` then built the tagged commit whole in one go: b29fbea (tag ``v1.2``, whose build inputs are
those of 6f2230b) cloned afresh beside the locked limits, ``build/`` linked to an empty folder, an empty home
folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, exit 0 in 113 minutes (the tile's sign-off
ended 10 minutes in; the top's took 69 minutes, of which drc 4,142 s). Both sign-offs passed, with the same
verdict lines as below (``SIGNOFF PASS tarpon_tile: 28 passed``, ``SIGNOFF PASS tarpon_sf: 31 passed``, rebuilt
5 of 5 with the committed views), and every project check of ``make signoff`` passed, each bad case rejected.
Its figures equal those of ``release-1.2`` to the last digit: ``--record`` rewrote ``runs/signoff.csv`` unchanged,
and the clock report, flat timing and worst paths gave the same lines.

The verdicts:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed, 7 s
   PASS  rebuilt      5 of 5 items passed, 8 s
   PASS  power        4 of 4 items passed, 276 s
   PASS  lvs          12 of 12 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 5146 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record

Before and after
----------------

Both columns are sign-off figures of a whole clean build: ``release-1.1b`` (commit 8c4afb9, tag ``v1.1``) and
this run. Power is at the workload, typical corner; slack at the slow corner and hold at the fast corner.

.. list-table:: tarpon_tile
   :header-rows: 1

   * - Figure
     - release-1.1b
     - release-1.2
   * - power at the workload (mW)
     - 10.08
     - 9.76
   * - clock tree (mW)
     - 1.797
     - 1.556
   * - registers (mW)
     - 6.255
     - 6.192
   * - logic (mW)
     - 2.025
     - 2.013
   * - macros: SRAMs, and tiles at the top (mW)
     - 0.000
     - 0.000
   * - leakage (mW)
     - 0.003
     - 0.003
   * - setup slack, slow (ns)
     - +1.098
     - +1.015
   * - hold slack, fast (ns)
     - +0.076
     - +0.072
   * - clock latency (ns)
     - 0.944
     - 0.933
   * - clock skew (ns)
     - 0.097
     - 0.149
   * - clock slew (ps)
     - 50
     - 86
   * - cells after synthesis
     - 12519
     - 12590
   * - cells placed
     - 13985
     - 14069
   * - registers
     - 1878
     - 1878
   * - cell area (um2)
     - 237926
     - 237022
   * - utilisation (%)
     - 62.4
     - 62.2
   * - wire length (um)
     - 493734
     - 493846
   * - IR drop (%)
     - 0.038
     - 0.035

.. list-table:: tarpon_sf
   :header-rows: 1

   * - Figure
     - release-1.1b
     - release-1.2
   * - power at the workload (mW)
     - 78.90
     - 74.60
   * - clock tree (mW)
     - 7.065
     - 5.320
   * - registers (mW)
     - 11.317
     - 10.176
   * - logic (mW)
     - 3.325
     - 3.176
   * - macros: SRAMs, and tiles at the top (mW)
     - 57.191
     - 55.927
   * - leakage (mW)
     - 0.076
     - 0.075
   * - setup slack, slow (ns)
     - +0.894
     - +1.001
   * - hold slack, fast (ns)
     - +0.058
     - +0.073
   * - clock latency (ns)
     - 2.748
     - 2.245
   * - clock skew (ns)
     - 0.257
     - 0.295
   * - clock slew (ps)
     - 63
     - 99
   * - cells after synthesis
     - 18868
     - 18408
   * - cells placed
     - 29878
     - 29376
   * - registers
     - 5649
     - 5649
   * - cell area (um2)
     - 603177
     - 585984
   * - utilisation (%)
     - 71.9
     - 71.6
   * - wire length (um)
     - 3049466
     - 2952510
   * - IR drop (%)
     - 0.184
     - 0.175


Power by unit and by kind
-------------------------

The breakdown of run ``power-01`` was not run again on this build. By kind, from sign-off's figures above: the
top's clock tree fell from 7.07 to 5.32 mW and its registers from 11.32 to about 10.2 mW, and the tile's clock
tree from 1.80 to 1.56 mW; the SRAMs stay at 16.88 mW.

Register gating
---------------

The RTL change of this release (commit 97d7951, the RTL freeze now) puts a ``tarpon_clock_gate``, with its test
enable on ``scan_en``, in front of each register group that the breakdown found clocked while it does not load,
where the saving is worth a gate. Each gate's enable is the group's own load condition, so the function is
unchanged. The bench passed at both levels, and sign-off's equivalence proved the netlists equal to the RTL,
with the gates as enables.

.. list-table::
   :header-rows: 1

   * - Group (P1 row)
     - Clock
     - Flops
     - Load fraction
     - Expected saving
   * - the slave's staging registers, one gate per lane (``t_init_q``, ``score_limit_q``, ``window_q``,
       ``step_q``, ``hist_shift_q``, ``shift_q``)
     - ``hclk``
     - 228
     - 0.0009 a register
     - 0.737 mW
   * - the histogram links' command copies, ``cmd_bin_q`` and ``cmd_clear_q``, per lane
     - ``clk``
     - 36
     - 0.007 to 0.018
     - 0.184 mW
   * - the histogram links' command registers, ``command_bin_q`` and ``command_clear_q``, per lane
     - ``hclk``
     - 36
     - 0.011 to 0.029
     - 0.114 mW
   * - the histograms' ``read_bin_q``
     - ``clk``
     - 32
     - 0.007 to 0.018
     - 0.164 mW
   * - the tile's ``u_history.pending_q`` and ``u_output.count_q``
     - ``clk``
     - 11 a tile
     - 0.003 and 0.29
     - 0.046 mW a tile

The groups left with their hold muxes save 0.25 mW at most: groups of one to three flops and the slave's
ten-flop address register (0.03 mW), where a gate's own clock power, about two thirds of a flop's, takes a large
part of the saving. Synchronizers, the reset synchronizer, T and the SRAM read-data flops stay ungated by rule.

Gated flops, from the breakdown before and from the gates added: tile 1,788 to 1,799 of 1,878; top 4,116 to
4,448 of 5,649 (control and slave +300, histograms +32).

The scan chains are stitched by place within each clock and cut into equal lengths, and no flop changed clock,
so the chains kept their lengths: four of 469 and 470 flops in the tile, seven of 716 and 717 flops on ``clk``
and one of 632 on ``hclk`` at the top. The scan shift check passed at both levels.

The new draw of mutants of both levels passed its bars (tile 28 of 30 and 18 of 20 control mutants caught, top
27 of 30 and 17 of 20). Its survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
   * - tile
     - 18 (all)
     - ``u_history.older_q`` never reset (``tarpon_tile_history.sv``)
   * - tile
     - 21 (all)
     - ``score[5]`` stuck at 0 in a pair compare of ``u_best`` (``tarpon_tile_best.sv``)
   * - tile
     - 91 (control)
     - ``u_output.hist_valid`` never reset (``tarpon_tile_output.sv``)
   * - tile
     - 96 (control)
     - ``u_output.bin_accept_q`` never reset (``tarpon_tile_output.sv``)
   * - top
     - 17 (all)
     - a request synchronizer's second stage never reset (``tarpon_sync.sv``)
   * - top
     - 23 (all)
     - a residual bit stuck at 1 in a lane's saturation test (``tarpon_tile_lane.sv``)
   * - top
     - 30 (all)
     - a term of the histogram read lookup's ``needs_sram`` stuck at 1 (``tarpon_hist_lookup.sv``)
   * - top
     - 90 (control)
     - lane 2's configuration acknowledge inverted in its hold term (``tarpon_control_config_link.sv``)
   * - top
     - 98 (control)
     - lane 2's histogram acknowledge never cleared (``tarpon_control_hist_link.sv``)
   * - top
     - 100 (control)
     - lane 1's ``command_clear_q`` never reset, in the new gated command register (``tarpon_control_hist_link.sv``)

Six of them (18, 91, 96, 17, 90 and 98) are of the kinds that ``mutants-c3`` describes: a register left
without its reset, and lane 2's handshakes. By reasoning, mutant 100 is of the first kind too: the command
register is written by every start before a request can carry it, so its reset value is never read. Mutants 21,
23 and 30 were not analysed. None was given a new test, because the testbench is locked.

Clock distribution
------------------

The top's ``clk`` is now carried by a trunk of ``sg13g2_buf_16`` from the southwest pin to twelve taps, with
the tree builder below the band taps only, a planned tree behind each clock gate, each SRAM on a branch with its
read-data flops, and pads that bring every tap to the latest group, each tile counted with its own insertion
(run ``top-09-clock-distribution``). Taps with more than eight loads get a level of ``sg13g2_buf_8`` of their
own. The figures come from the project's flat clock report (``make top-clock-check``), which counts the tiles'
registers and the SRAM pins, on the filled top with extracted wires at the slow corner, and from the clock
tree's own cells. Levels and buffers are counted from the ``clk`` pin to the registers by a scratch script on
the databases (clock gates not counted as buffers), and the wire is the routed length of every net of the
tree.

.. list-table::
   :header-rows: 1

   * - ``clk`` at the top
     - ``release-1.1``
     - ``release-1.2``
   * - levels, pin to register
     - 9 to 17
     - 7 to 15
   * - buffers, SRAM branches included
     - 1,041 (43 ``buf_16``, 600 ``buf_8``, 318 ``buf_4``, 80 ``buf_2``)
     - 875 (22 ``buf_16``, 171 ``buf_8``, 651 ``buf_4``, 94 ``buf_2``, 41 ``buf_1``)
   * - clock gates
     - 96
     - 104
   * - routed clock wire
     - 214,535 um
     - 204,486 um, of which the trunk 9,193 um
   * - insertion, slow (limit 5.1 ns)
     - 2.848 ns
     - 2.381 ns
   * - skew over the domain, slow (limit 0.7 ns)
     - 0.371 ns
     - 0.406 ns (1.975 to 2.381 ns)
   * - tiles' registers, slow
     - 2.572 to 2.760 ns
     - 2.033 to 2.162 ns
   * - SRAM clock ahead of its read-data flops, slow (0 to 0.3 ns)
     - 0.134 to 0.242 ns
     - 0.197 to 0.272 ns
   * - insertion and skew, fast
     - 1.155 and 0.145 ns
     - 0.969 and 0.169 ns
   * - ``hclk`` buffers and gates, insertion and skew, slow
     - 111 and 4, 1.127 and 0.039 ns
     - 112 and 12, 1.324 and 0.107 ns
   * - clock power of the top (sign-off's ``clock_power_mw``)
     - 7.07 mW
     - 5.32 mW

The skew rose by 35 ps, because the tiles' registers now come 0.17 ns ahead of the mean of the top's own
registers where they were within them, and the ``hclk`` skew by 68 ps with the planned trees of its eight new
gates. Both stay far inside their limits. The sign-off's clock figures count only the top's own registers, and
its clock group passed.

Flat timing of the filled top in both modes (``make top-flat-timing``), slow corner for setup and recovery,
fast corner for hold and removal:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - ``release-1.2``
   * - functional setup and hold
     - +0.696 and +0.084 ns
     - +0.923 and +0.081 ns
   * - shift setup and hold
     - +3.923 and +0.084 ns
     - +3.653 and +0.081 ns
   * - compute reset recovery (worst level) and removal (top)
     - +3.772 and +0.176 ns
     - +3.380 and +0.154 ns
   * - fabric reset recovery and removal
     - +5.832 and +0.287 ns
     - +5.758 and +0.288 ns
   * - ``scan_en`` setup and hold, shift (top)
     - +24.78 and +0.290 ns
     - +20.65 and +0.087 ns
   * - tracker loop, every tile
     - +1.041 ns
     - +1.008 ns
   * - top's hold at sign-off
     - +0.058 ns
     - +0.073 ns

Stability: the committed clock tree script was run on the four pairings of ``top-08`` (the placements and the
tile views of the ``release-1.0`` and ``release-1.1`` builds). Insertion and skew stayed within 0.058 and
0.054 ns on placement estimates, and within 0.112 and 0.115 ns on global routes, against 0.33 to 0.54 ns for
the old tree. The global-route spread is just over the 0.1 ns aimed at: a pad of the trim is a step of about
0.12 ns, and one pairing took one pad more on one tap. Finer pads of ``sg13g2_buf_1`` moved the miss to the
placement estimates and raised the insertion by 0.15 ns, so they were not taken (``top-09-clock-distribution``).

Worst paths
-----------

The worst five ``clk`` setup paths of each level at the slow corner, timed on sign-off's netlists, parasitics
and constraints in an OpenSTA session of the worst-path script (one path an endpoint, from a scratch copy of
``flow/top/worst_paths.tcl`` that keeps five), before and after this release:

.. list-table::
   :header-rows: 1

   * - Level
     - ``release-1.1b``
     - ``release-1.2``
   * - tile
     - +1.098, +1.107, +1.107, +1.109, +1.109 ns, all ``scale_shift_q[0]`` to ``u_tracker.timing_q`` (the
       tracker's adder chain)
     - +1.015, +1.117, +1.121, +1.124, +1.125 ns, the same start to ``u_tracker.timing_q[6]``, ``[14]``,
       ``[12]``, ``[15]`` and ``[11]``
   * - top
     - +0.894 (``u_hist0.in_bin_q`` to its SRAM's ``B_MEN``), +0.936, +0.939 (FIFO SRAM reads), +0.939
       (``in_bin_q`` to ``B_ADDR``), +0.940 ns
     - +1.001, +1.002, +1.003, +1.003, +1.003 ns, all FIFO SRAM reads into ``capture_data_q``
   * - tracker loop, flat with fill, every tile
     - +1.041 ns
     - +1.008 ns

The top gained about 0.1 ns, because the planned trunk brings the histogram SRAMs' clocks nearer their logic.
The tile lost 83 ps on its worst path. On release 1.1's netlist the recovery stage moved these five paths by
less than 15 ps (``power-02-recovery``), so the loss comes with the new synthesis and placement of the gated RTL,
and no slack was spent for a saving that was not measured.

The worst three setup and hold paths of each level in both modes (``make worst-paths`` on this run):

.. code-block:: text

   Worst paths of tile (times in ns)
   
   func mode, setup at slow_1p08V_125C: worst +1.0149 ns, sign-off +1.0149 ns, difference 0.0000 ns
   
     start                         end                                   check  launch  capture  stages  cell   wire   external  slack   limited by
     scale_shift_q[0]$_DFF_PN0_/Q  u_tracker.timing_q[6]$_DFFE_PN0P_/D   setup  0.993   0.933    37      6.710  0.019  -         +1.015  tracker adder chain
     scale_shift_q[0]$_DFF_PN0_/Q  u_tracker.timing_q[14]$_DFFE_PN0P_/D  setup  0.993   0.931    37      6.614  0.019  -         +1.117  tracker adder chain
     scale_shift_q[0]$_DFF_PN0_/Q  u_tracker.timing_q[12]$_DFFE_PN0P_/D  setup  0.993   0.931    37      6.611  0.019  -         +1.121  tracker adder chain
   
   func mode, hold at fast_1p32V_m40C: worst +0.0720 ns, sign-off +0.0720 ns, difference 0.0000 ns
   
     start          end                             check  launch  capture  stages  cell   wire   external  slack   limited by
     cfg_window[8]  window_q[8]$_DFF_PN0_/D         hold   0.379   0.421    1       0.061  0.005  0.000     +0.072  hold at a port register
     cfg_shift[0]   average_shift_q[0]$_DFF_PN0_/D  hold   0.379   0.441    2       0.088  0.004  0.000     +0.073  hold at a port register
     cfg_shift[1]   average_shift_q[1]$_DFF_PN0_/D  hold   0.379   0.441    2       0.086  0.005  0.000     +0.074  hold at a port register
   
   shift mode, setup at slow_1p08V_125C: worst +26.7868 ns, sign-off +26.7868 ns, difference 0.0000 ns
   
     start       end                                    check  launch  capture  stages  cell   wire   external  slack    limited by
     cfg_load_t  u_history.older_q[7][11]$_DFF_PN0_/D   setup  0.980   0.874    10      2.484  0.036  10.000    +26.787  input budget
     cfg_load_t  u_history.older_q[7][1]$_DFF_PN0_/D    setup  0.980   0.866    10      2.458  0.036  10.000    +26.804  input budget
     cfg_load_t  u_history.older_q[10][11]$_DFF_PN0_/D  setup  0.980   0.874    10      2.467  0.037  10.000    +26.807  input budget
   
   shift mode, hold at fast_1p32V_m40C: worst +0.0720 ns, sign-off +0.0720 ns, difference 0.0000 ns
   
     start          end                             check  launch  capture  stages  cell   wire   external  slack   limited by
     cfg_window[8]  window_q[8]$_DFF_PN0_/D         hold   0.379   0.421    1       0.061  0.005  0.000     +0.072  hold at a port register
     cfg_shift[0]   average_shift_q[0]$_DFF_PN0_/D  hold   0.379   0.441    2       0.088  0.004  0.000     +0.073  hold at a port register
     cfg_shift[1]   average_shift_q[1]$_DFF_PN0_/D  hold   0.379   0.441    2       0.086  0.005  0.000     +0.074  hold at a port register

.. code-block:: text

   Worst paths of top (times in ns)
   
   func mode, setup at slow_1p08V_125C: worst +1.0012 ns, sign-off +1.0012 ns, difference 0.0000 ns
   
     start                                   end                                     check  launch  capture  stages  cell   wire   external  slack   limited by
     u_fifo1.u_sram_low.u_macro/B_DOUT[28]   u_fifo1.capture_data_q[28]$_DFF_PP0_/D  setup  2.140   2.127    1       6.939  0.000  -         +1.001  SRAM read access
     u_fifo3.u_sram_high.u_macro/B_DOUT[23]  u_fifo3.capture_data_q[55]$_DFF_PP0_/D  setup  2.113   2.105    1       6.941  0.000  -         +1.002  SRAM read access
     u_fifo0.u_sram_low.u_macro/B_DOUT[29]   u_fifo0.capture_data_q[29]$_DFF_PP0_/D  setup  2.148   2.138    1       6.942  0.000  -         +1.003  SRAM read access
   
   func mode, hold at fast_1p32V_m40C: worst +0.0723 ns, sign-off +0.0731 ns, difference 0.0008 ns
   
     start                                end                                  check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[198]                       u_fifo3.input_data_q[6]$_DFF_PP0_/D  hold   0.939   1.041    1       0.101  0.015  -0.000    +0.072  hold at a port register
     cand_data[134]                       u_fifo2.input_data_q[6]$_DFF_PP0_/D  hold   0.939   1.042    1       0.102  0.013  -0.000    +0.074  hold at a port register
     u_hist0.sram_data_q[15]$_DFF_PP0_/Q  u_hist0.u_sram.u_macro/A_DIN[15]     hold   0.917   0.912    7       0.412  0.004  -         +0.076  hold at SRAM input
   
   shift mode, setup at slow_1p08V_125C: worst +4.3745 ns, sign-off +4.3745 ns, difference 0.0000 ns
   
     start  end                                                     check                launch  capture  stages  cell   wire   external  slack   limited by
     rst_n  u_fifo2.feed_data_q[30]$_DFF_PP0_/RESET_B               recovery, max_delay  -       -        15      2.835  0.700  0.000     +4.374  reset bound of one period
     rst_n  u_tile2/rst_n                                           setup, max_delay     -       -        15      2.835  0.566  0.000     +4.497  crossing bound of one period
     rst_n  u_hist2.g_flag_group[6].valid_q[3]$_DFFE_PP0P_/RESET_B  recovery, max_delay  -       -        15      2.835  0.566  0.000     +4.556  reset bound of one period
   
   shift mode, hold at fast_1p32V_m40C: worst +0.0723 ns, sign-off +0.0731 ns, difference 0.0008 ns
   
     start                                end                                  check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[198]                       u_fifo3.input_data_q[6]$_DFF_PP0_/D  hold   0.939   1.041    1       0.101  0.015  -0.000    +0.072  hold at a port register
     cand_data[134]                       u_fifo2.input_data_q[6]$_DFF_PP0_/D  hold   0.939   1.042    1       0.102  0.013  -0.000    +0.074  hold at a port register
     u_hist0.sram_data_q[15]$_DFF_PP0_/Q  u_hist0.u_sram.u_macro/A_DIN[15]     hold   0.917   0.912    7       0.412  0.004  -         +0.076  hold at SRAM input

.. code-block:: text

   Worst paths of flat (times in ns)
   
   func mode, setup at slow_1p08V_125C: worst +0.9237 ns, sign-off +1.0012 ns, difference 0.0775 ns, flat timing +0.923 ns
   
     start                                 end                                          check  launch  capture  stages  cell   wire   external  slack   limited by
     u_tile0/scale_shift_q[0]$_DFF_PN0_/Q  u_tile0/u_tracker.timing_q[6]$_DFFE_PN0P_/D  setup  2.208   2.041    38      6.827  0.003  -         +0.924  tracker adder chain
     u_tile3/scale_shift_q[0]$_DFF_PN0_/Q  u_tile3/u_tracker.timing_q[6]$_DFFE_PN0P_/D  setup  2.207   2.040    38      6.827  0.003  -         +0.924  tracker adder chain
     u_tile1/scale_shift_q[0]$_DFF_PN0_/Q  u_tile1/u_tracker.timing_q[6]$_DFFE_PN0P_/D  setup  2.208   2.041    38      6.827  0.003  -         +0.924  tracker adder chain
   
   func mode, hold at fast_1p32V_m40C: worst +0.0830 ns, sign-off +0.0731 ns, difference 0.0100 ns, flat timing +0.081 ns
   
     start          end                                   check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[66]  u_fifo1.input_data_q[2]$_DFF_PP0_/D   hold   0.861   0.992    2       0.166  0.006  -0.000    +0.083  hold at a port register
     cand_data[65]  u_fifo1.input_data_q[1]$_DFF_PP0_/D   hold   0.861   0.992    2       0.165  0.007  -0.000    +0.084  hold at a port register
     cand_data[98]  u_fifo1.input_data_q[34]$_DFF_PP0_/D  hold   0.861   0.993    2       0.167  0.007  -0.000    +0.084  hold at a port register
   
   shift mode, setup at slow_1p08V_125C: worst +3.6517 ns, sign-off +4.3745 ns, difference 0.7227 ns, flat timing +3.653 ns
   
     start  end                                                      check                launch  capture  stages  cell   wire   external  slack   limited by
     rst_n  u_tile2/u_output.decision_fields_q[8]$_DFF_PN0_/RESET_B  recovery, max_delay  -       -        19      4.043  0.370  0.000     +3.652  reset bound of one period
     rst_n  u_tile2/u_tracker.timing_q[5]$_DFFE_PN0P_/RESET_B        recovery, max_delay  -       -        19      4.043  0.370  0.000     +3.653  reset bound of one period
     rst_n  u_tile2/u_tracker.timing_q[7]$_DFFE_PN0P_/RESET_B        recovery, max_delay  -       -        19      4.043  0.370  0.000     +3.654  reset bound of one period
   
   shift mode, hold at fast_1p32V_m40C: worst +0.0830 ns, sign-off +0.0731 ns, difference 0.0100 ns, flat timing +0.081 ns
   
     start          end                                   check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[66]  u_fifo1.input_data_q[2]$_DFF_PP0_/D   hold   0.861   0.992    2       0.166  0.006  -0.000    +0.083  hold at a port register
     cand_data[65]  u_fifo1.input_data_q[1]$_DFF_PP0_/D   hold   0.861   0.992    2       0.165  0.007  -0.000    +0.084  hold at a port register
     cand_data[98]  u_fifo1.input_data_q[34]$_DFF_PP0_/D  hold   0.861   0.993    2       0.167  0.007  -0.000    +0.084  hold at a port register

Idle and gaps
-------------

The block serves cosmic and calibration runs, where most cycles carry no candidate. ``make idle-power`` gives
the project's own power analysis of the final netlists: the simulator runs the netlists of the top and its
four tiles, written from the final databases, zero delay with the kit's cell and SRAM models, and writes each
net's activity as SAIF. ``flow/top/power_activity.py`` moves it onto the cells' pins, and OpenSTA reads it with
the typical Liberty, the functional constraints and the flow's typical parasitics with the metal fill. The
idle run is ``tests/power/idle_tb.sv``: both resets, the workload case's configuration applied to all four
lanes with ``LOAD_T`` and read back, then 4,000 cycles with no candidate and the AHB bus idle, counted from
5,000 ns. The workload and gaps runs are the bench's own, whole. The release-1.1 column was made by the same
target on a copy of the ``release-1.1b`` build.

.. list-table::
   :header-rows: 1

   * - Run (mW)
     - ``release-1.1``
     - ``release-1.2``
   * - all lanes configured and idle, total
     - 17.44
     - 13.98
   * - of it the tiles, with their trees
     - 3.81
     - 3.19
   * - of it the top's clock tree
     - 6.40
     - 4.79
   * - the ``gaps`` run, whole
     - 45.71
     - 41.96
   * - the ``workload`` run, for comparison with sign-off
     - 79.82 (sign-off 78.90)
     - 75.60 (sign-off 74.60)

The two shares of the idle run in the ``release-1.2`` column were corrected from run ``release-1.2-idle``, a
rerun of ``make idle-power`` on a clean build of release 1.2.

With the lanes idle only the clock networks toggle, and the SRAMs draw nothing in the kit's model, which gives
a disabled memory no clock energy. The top's clock tree and its every-cycle registers' clock pins are most of
what is left. The analysis takes no activity for the 768 SRAM read-data pins and the 408 pins they drive (at
most about 0.12 mW at the workload), leaves glitches out, and was run with one seed at the typical corner.

Open and not checked
--------------------

- The power goal is met by 0.40 mW. The figure is deterministic for these inputs, but a later layout change
  of the top can move its clock tree and the recovery stage's leaves by tenths of a milliwatt.
- The planned ``clk`` trunk's insertion and skew spread by 0.112 and 0.115 ns over the four pairings of
  ``top-08`` on global routes, just over the 0.1 ns aimed at (0.058 and 0.054 ns on placement estimates).
- The ``scan_en`` tree is no longer planned. Synthesis of the gated RTL drives an inverter straight from the
  port, and the planner leaves a net alone when a pin hangs behind an odd number of inverters, so the repairs
  buffered it: 1,045 buffers in 30 levels and 8.46 ns of insertion at the slow corner, against 856 buffers in
  12 levels and 3.28 ns in release 1.1. Shift setup and hold on it stay at +20.65 and +0.087 ns at the 40 ns
  shift clocks, and the functional mode holds it by case analysis.
- The tile's worst setup slack fell from +1.098 to +1.015 ns. The recovery stage itself moved the worst five
  paths by less than 15 ps on release 1.1's netlist (``power-02-recovery``); the rest comes with the new
  synthesis of the gated RTL, and no slack was given up for a saving that was not measured.
- Mutants of the new draw survive at both levels (listed above). The testbench is locked, so none has a new
  test.
- The histogram pipelines and the FIFO counters load every cycle in the RTL and keep about 3 mW of clock-pin
  power at the workload. Gating them needs new load conditions in the RTL, which this release did not add.
- Sign-off's extraction still leaves the metal fill out, and the Activ and GatPoly fill is bounded, not
  extracted. The stricter antenna deck of the sign-off's notes (the kit's antenna deck, with a diode not counted when only a higher metal joins it) was run by hand on the top's GDS of ``release-1.2b`` (klayout, 31 minutes): 31 rule categories, no marker. It is not a make target.
- ``make idle-power`` is the project's own analysis: zero-delay activity, no activity on the SRAM read-data
  pins (at most about 0.12 mW at the workload), one seed and the typical corner.
