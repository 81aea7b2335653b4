release-2.0: the next base, with the lane mask in its RTL
==========================================================

Release 2.0 is the part that release 1.4 becomes when its base layers are made again. The lane mask, which
release 1.4 added as a metal-only change on the release 1.3 base, is now the top's own RTL: ``MASK[3:0]`` at
0x038 in the bus slave behind a clock gate of its own, a two-flop synchronizer per lane on the compute reset, and
the discard at each FIFO input. Register-visible behaviour, the window of 4 ``clk`` cycles and every reset's
effect are those of release 1.4 (specification, Lane mask), so software written for a 1.4 part runs on a 2.0
part unchanged. The top is synthesized, placed, clock-tree built, routed, filled and signed off again in the
release 1.3 floorplan, outline, pins, trunk and partition, and the tile is placed as released: its RTL, layout,
views and base-layer digest are unchanged, and its rebuild equals that digest.

Runs
----

Two clean builds were made, each a fresh clone beside the locked limits with ``build/`` linked to an empty
folder and an empty home folder, built and signed off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.

Run ``release-2.0`` built commit 2d3861e from 05:50 to 07:13 (83 minutes, exit 0). Both levels signed off and
every project check passed:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   -- base: PASS build/tarpon_tile/final.gds matches views/base/tarpon_tile.base.txt: 8 base layers present, 232 absent
   figures: ... power_mw=74.792 period_ns=8.3167 setup_slack_ns=0.89724 hold_slack_ns=0.035042 ...
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record
   -- base: PASS build/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent

Its worst-path session of the flat top in the scan shift mode, which times the fast corner in a session of its
own on the flow's parasitics with fill, then found a hold miss that neither sign-off nor the project's flat
timing check showed:

.. code-block:: text

   -- worst paths: shift hold scan_en -> u_hist0.u_sram.u_macro/A_MEN, slack -0.019 ns
   -- worst paths: shift hold scan_en -> u_hist0.u_sram.u_macro/A_WEN, slack -0.017 ns
   -- worst paths: shift mode, hold at fast_1p32V_m40C: worst -0.0188 ns, sign-off +0.0350 ns, difference 0.0539 ns, flat timing +0.012 ns

Sign-off's extraction leaves the metal fill out, and the fill slows the memory's clock branch more than the
path from ``scan_en``. The flat timing check loads the slow and the fast corner in one session, in which the
fast corner's hold takes the slow delays, so it read +0.012 ns. The flow's repairs run in such sessions too,
and they time only the functional mode. Commit b744f63 adds a stage after detailed routing that times the
shift mode at the fast corner alone on the routed top's extraction and repairs hold under 0.07 ns there. On
the development build it found 0.017 ns at ``A_MEN`` and left 0.114 ns:

.. code-block:: text

   -- shift hold: worst 0.017 ns at u_hist0.u_sram.u_macro/A_MEN, margin 0.070 ns
   -- eco: 158 nets to route again
   -- eco: 0 violations after detailed routing
   -- shift hold: worst 0.114 ns at u_fifo0.buffer0_data_q[18]$_DFF_PP0_/SCD after the repair

Run ``release-2.0b`` built commit 138d253, which holds that stage and the views, digest and change list that it
gives, and is the release.

Run ``release-2.0b`` built commit 138d253 from 07:41 to 08:50 (69 minutes, exit 0). Both levels signed off,
the rebuilt tile equals its digest before the top was built, both GDS equal the committed digests after the
top's sign-off, and every project check passed with its bad cases:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   -- base: PASS build/tarpon_tile/final.gds matches views/base/tarpon_tile.base.txt: 8 base layers present, 232 absent
   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  gatesim      24 of 24 items passed, 167 s
   PASS  power        4 of 4 items passed, 162 s
   PASS  lvs          12 of 12 items passed, 763 s
   PASS  mutants      2 of 2 items passed, 889 s
   PASS  drc          3 of 3 items passed, 2117 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=74.815 period_ns=8.3167 setup_slack_ns=0.79451 hold_slack_ns=0.091266 ... power_window_share=0.99987
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record
   -- base: PASS build/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent
   == base: move-cell was rejected, as it must be
   scan_shift: traced 24 chains: 5661 of 5661 scan flops are on a chain
   scan_shift: spares: 158 of 158 spare flops are off the chains
   -- flat timing: shift fast_1p32V_m40C: WNS 6.434 ns, TNS 0.000 ns (0 ends), worst hold 0.115 ns, hold TNS 0.000 ns (0 ends)
   -- worst paths: shift mode, hold at fast_1p32V_m40C: worst +0.1043 ns, sign-off +0.0913 ns, difference 0.0130 ns, flat timing +0.115 ns

The top's DEF and hand-off views equal those of the development build from which the committed views and
digest were taken, and ``--record`` wrote the new top's and the tile's figures into ``runs/signoff.csv``. The
bench's new start moved the tile's power at the workload from 9.7863 to 9.7848 mW; its layout, views and
timing are as released.

What changed from release 1.4
-----------------------------

- RTL. The patch of release 1.4 is in ``rtl/`` (commit 3b9723c, the new RTL freeze). The mask register is
  clocked behind a clock gate of its own, and its four flops and the eight synchronizer flops are scan flops on
  the chains (5,661 scan flops against 5,649). Synthesis gives 18,468 cells and 117 clock gates (18,408 and 116
  in release 1.3). The tile's RTL is unchanged.
- Bench and proofs. The mask tests of release 1.4 run in ``registers`` (twelve runs as before). Fourteen probes,
  each a candidate that emits a segment, are sent inside a mask window and must come out whole or not at all,
  as the model gives both outcomes, and the proof ``lane_mask_reset`` shows that the compute reset clears both
  stages of every synchronizer. The bench now releases ``rst_n`` for three cycles after its first assertion and
  asserts it again, because gate simulation with random start values left the tiles' registers behind clock
  gates unreset when the synchronized reset started low (seed 5 of the release 1.3 base, seeds 2 and 3 of the
  2.0 top, each a tracked T off by one). Gate simulation now passes 24 of 24 at both levels.
- Floorplan. As in release 1.3: outline, pins, trunk, partition, tile places and grid.
- Spares. 147 groups at a reach of 110 um (worst 109.9 um), each with ``nand2``, ``nor2``, ``mux2``, ``xor2``,
  ``buf_2``, a delay cell and a diode and one flop of each clock it serves, and the ten spare clock gates of
  release 1.3: 1,648 cells and 23,328 um2, 3.92% of the top's other cell area (595,032 um2), against 2,234
  cells and 4.72% in release 1.3.
- Clock tree. The spare gates are off the tree builder's sinks and are moved onto the nearest branch of their
  clock after the tree is built, and the recovery judges a clock gate's clock pin (run ``top-12-spare-gates``).
- Shift hold. The stage of commit b744f63 (see Runs) added delay on ``scan_en``'s way to ``u_hist0.u_sram``'s
  ``A_MEN`` and ``A_WEN``. It cost 0.10 ns of sign-off setup at ``u_hist2.u_sram``'s ``B_MEN`` (+0.897 to
  +0.795 ns), which its repair's legalization moved, and 0.023 mW.

Before and after
----------------

Power is sign-off's at the workload, typical corner, whole run; slack at the slow corner and hold at the fast
corner in sign-off; the clock figures from the project's clock report on the filled top with extracted wires
(slow corner). Releases 1.3 and 1.4 are their runs ``release-1.3b`` and ``release-1.4``, whose figures run
``release-1.4r`` repeated.

.. list-table:: tarpon_sf against releases 1.3 and 1.4
   :header-rows: 1

   * - Figure
     - ``release-1.3b``
     - ``release-1.4``
     - ``release-2.0b``
   * - power at the workload
     - 74.742 mW
     - 74.882 mW
     - 74.815 mW
   * - of it the tiles, 4 x their own run
     - 39.144 mW
     - 39.144 mW
     - 39.139 mW
   * - of it the SRAMs
     - 16.883 mW
     - 16.883 mW
     - 16.871 mW
   * - of it the top's clock tree
     - 5.294 mW
     - 5.368 mW
     - 5.365 mW
   * - of it the top's registers
     - 10.180 mW
     - 10.247 mW
     - 10.207 mW
   * - of it the top's logic
     - 3.240 mW
     - 3.241 mW
     - 3.231 mW
   * - of it leakage
     - 0.073 mW
     - 0.073 mW
     - 0.074 mW
   * - setup slack (sign-off)
     - +1.000 ns
     - +1.000 ns
     - +0.795 ns
   * - hold slack (sign-off)
     - +0.053 ns
     - +0.053 ns
     - +0.091 ns
   * - ``clk`` insertion, skew (clock report)
     - 2.466, 0.481 ns
     - 2.466, 0.481 ns (base), sign-off's skew figure 0.453 ns
     - 2.360, 0.412 ns
   * - sign-off clock slew (typical)
     - 99.8 ps
     - 147.45 ps
     - 115.3 ps
   * - cells after synthesis, placed
     - 18,408, 31,519
     - 18,449, 31,519
     - 18,468, 31,257
   * - spare cells, their area
     - 2,234, 27,916 um2 (4.72%)
     - 2,234 less 56 used
     - 1,648, 23,328 um2 (3.92%)
   * - static IR drop, worse rail
     - 0.175%
     - 0.175%
     - 0.175%

The items of the mask and of the spares, summed over sign-off's instance power report of each run by
``scripts/power_items.py`` (the leaves counted are the tree builder's leaves whose net drives a clock gate):

.. code-block:: text

   kind (mW)	release-1.3	release-1.4	release-2.0b
   total	74.742	74.882	74.815
   tiles	39.144	39.144	39.140
   memories	16.883	16.883	16.871
   clock tree	5.294	5.368	5.365
   registers	10.180	10.247	10.207
   logic	3.240	3.241	3.231
   leakage	0.073	0.073	0.074

   item (mW, cells)	release-1.3	release-1.4	release-2.0b
   synchronizer flops	0.0000 (0)	0.0499 (8)	0.0424 (8)
   mask flops	0.0000 (0)	0.0156 (4)	0.0012 (4)
   mask clock gate	0.0000 (0)	0.0000 (0)	0.0011 (2)
   spare clock gates	0.0183 (10)	0.0237 (10)	0.0184 (10)
   spare gates' trees	0.0000 (30)	0.0596 (30)	0.0000 (30)
   other spare cells	0.0003 (2194)	0.0020 (2182)	0.0003 (1638)
   leaves in front of clock gates	0.3138 (36)	0.3139 (36)	0.2157 (32)
   leaf sizes in front of clock gates	buf_1 6 buf_2 5 buf_4 14 buf_8 11	buf_1 6 buf_2 5 buf_4 14 buf_8 11	buf_1 7 buf_2 5 buf_4 12 buf_8 8

Against release 1.4, the synchronizer flops cost 0.042 mW (0.050 mW on the spare flops of 1.4, whose
clock came from a spare gate's root), the mask register behind its gate 0.001 mW with 0.001 mW in the gate and
its tree (0.016 mW for the ungated spare flops of 1.4), and the spares 0.019 mW, as in release 1.3, since no
spare gate's tree is on. The spare gates' wire to their trees no longer toggles. The tree builder left 32 leaves
in front of clock gates, against 36, and they draw 0.216 mW against 0.314 mW. The recovery's new rule kept
some leaves larger than it would have made them, but the number is not counted apart. Before the release's
sign-off the same figures were measured on the development builds of run ``top-12-spare-gates`` and of
b744f63, with the same layout as this run.

The sign-off tables against release 1.4 (the top's column is the ECO'd top of release 1.4):

.. Generated by python3 scripts/release_table.py from the sign-off reports of run release-2.0b

.. list-table:: tarpon_tile
   :header-rows: 1

   * - Figure
     - release-1.4
     - release-2.0b
   * - power at the workload (mW)
     - 9.79
     - 9.78
   * - clock tree (mW)
     - 1.566
     - 1.566
   * - registers (mW)
     - 6.166
     - 6.165
   * - logic (mW)
     - 2.054
     - 2.054
   * - macros: SRAMs, and tiles at the top (mW)
     - 0.000
     - 0.000
   * - leakage (mW)
     - 0.003
     - 0.003
   * - setup slack, slow (ns)
     - +0.978
     - +0.978
   * - hold slack, fast (ns)
     - +0.064
     - +0.064
   * - clock latency (ns)
     - 0.911
     - 0.911
   * - clock skew (ns)
     - 0.092
     - 0.092
   * - clock slew (ps)
     - 82
     - 82
   * - cells after synthesis
     - 12590
     - 12590
   * - cells placed
     - 14539
     - 14539
   * - registers
     - 1878
     - 1878
   * - cell area (um2)
     - 243948
     - 243948
   * - utilisation (%)
     - 64.0
     - 64.0
   * - wire length (um)
     - 500088
     - 500088
   * - IR drop (%)
     - 0.032
     - 0.032

.. list-table:: tarpon_sf
   :header-rows: 1

   * - Figure
     - release-1.4
     - release-2.0b
   * - power at the workload (mW)
     - 74.88
     - 74.81
   * - clock tree (mW)
     - 5.368
     - 5.365
   * - registers (mW)
     - 10.247
     - 10.207
   * - logic (mW)
     - 3.241
     - 3.231
   * - macros: SRAMs, and tiles at the top (mW)
     - 56.027
     - 56.011
   * - leakage (mW)
     - 0.073
     - 0.074
   * - setup slack, slow (ns)
     - +1.000
     - +0.795
   * - hold slack, fast (ns)
     - +0.053
     - +0.091
   * - clock latency (ns)
     - 2.250
     - 2.215
   * - clock skew (ns)
     - 0.453
     - 0.286
   * - clock slew (ps)
     - 147
     - 115
   * - cells after synthesis
     - 18449
     - 18468
   * - cells placed
     - 31519
     - 31257
   * - registers
     - 5661
     - 5661
   * - cell area (um2)
     - 619567
     - 618360
   * - utilisation (%)
     - 72.2
     - 72.2
   * - wire length (um)
     - 3046880
     - 3015024
   * - IR drop (%)
     - 0.175
     - 0.175

Worst paths
-----------

``make worst-paths`` timed each level and mode in a session of its own per corner: the tile and the top on
sign-off's netlists and parasitics (the top with the tile's models), the flat top on the flow's netlists and
parasitics with the fill.

.. code-block:: text

   Worst paths of top (times in ns)

   func mode, setup at slow_1p08V_125C: worst +0.7945 ns, sign-off +0.7945 ns, difference 0.0000 ns

     start                              end                               check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist2.read_bin_q[4]$_DFF_PP0_/Q  u_hist2.u_sram.u_macro/B_MEN      setup  2.351   1.843    21      6.376  0.052  -         +0.795  logic into SRAM input, SRAM clock early
     u_hist2.read_bin_q[4]$_DFF_PP0_/Q  u_hist2.u_sram.u_macro/B_ADDR[0]  setup  2.351   1.843    25      7.408  0.054  -         +0.895  logic into SRAM input, SRAM clock early
     u_tile3/scan_out[1]                scan_out[13]                      setup  1.251   2.324    13      6.084  0.123  2.000     +0.933  output budget

   func mode, hold at fast_1p32V_m40C: worst +0.0913 ns, sign-off +0.0913 ns, difference 0.0000 ns

     start                                    end                                       check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist1.earlier_write_q[29]$_DFF_PP0_/Q  u_hist1.u_sram.u_macro/A_DIN[29]          hold   0.925   0.920    6       0.420  0.008  -         +0.091  hold at SRAM input
     u_hist0.add_pending_q$_DFF_PP0_/Q        u_hist0.u_sram.u_macro/A_DIN[1]           hold   0.917   0.934    5       0.442  0.013  -         +0.107  hold at SRAM input
     u_fifo0.capture_data_q[15]$_DFF_PP0_/Q   u_fifo0.buffer0_data_q[18]$_DFF_PP0_/SCD  hold   0.888   1.028    1       0.136  0.000  -         +0.107  hold between registers

   shift mode, setup at slow_1p08V_125C: worst +4.0612 ns, sign-off +4.0612 ns, difference 0.0000 ns

     start  end                                        check                launch  capture  stages  cell   wire   external  slack   limited by
     rst_n  u_fifo3.feed_data_q[7]$_DFF_PP0_/RESET_B   recovery, max_delay  -       -        18      3.248  0.655  0.000     +4.061  reset bound of one period
     rst_n  u_fifo3.feed_data_q[28]$_DFF_PP0_/RESET_B  recovery, max_delay  -       -        18      3.248  0.644  0.000     +4.074  reset bound of one period
     rst_n  u_fifo3.feed_data_q[19]$_DFF_PP0_/RESET_B  recovery, max_delay  -       -        18      3.213  0.719  0.000     +4.083  reset bound of one period

   shift mode, hold at fast_1p32V_m40C: worst +0.0913 ns, sign-off +0.0913 ns, difference 0.0000 ns

     start                                    end                                       check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist1.earlier_write_q[29]$_DFF_PP0_/Q  u_hist1.u_sram.u_macro/A_DIN[29]          hold   0.925   0.920    6       0.420  0.008  -         +0.091  hold at SRAM input
     u_hist0.add_pending_q$_DFF_PP0_/Q        u_hist0.u_sram.u_macro/A_DIN[1]           hold   0.917   0.934    5       0.442  0.013  -         +0.107  hold at SRAM input
     u_fifo0.capture_data_q[15]$_DFF_PP0_/Q   u_fifo0.buffer0_data_q[18]$_DFF_PP0_/SCD  hold   0.888   1.028    1       0.136  0.000  -         +0.107  hold between registers
   Worst paths of flat (times in ns)

   func mode, setup at slow_1p08V_125C: worst +0.6102 ns, sign-off +0.7945 ns, difference 0.1843 ns, flat timing +0.610 ns

     start                              end                               check  launch  capture  stages  cell   wire   external  slack   limited by
     u_hist2.read_bin_q[1]$_DFF_PP0_/Q  u_hist2.u_sram.u_macro/B_MEN      setup  2.370   1.855    23      6.589  0.018  -         +0.610  logic into SRAM input, SRAM clock early
     u_hist1.in_bin_q[1]$_DFF_PP0_/Q    u_hist1.u_sram.u_macro/B_MEN      setup  2.348   1.881    24      6.458  0.031  -         +0.673  logic into SRAM input, SRAM clock early
     u_hist2.read_bin_q[1]$_DFF_PP0_/Q  u_hist2.u_sram.u_macro/B_ADDR[0]  setup  2.370   1.855    27      7.633  0.018  -         +0.710  logic into SRAM input, SRAM clock early

   func mode, hold at fast_1p32V_m40C: worst +0.1043 ns, sign-off +0.0913 ns, difference 0.0130 ns, flat timing +0.115 ns

     start           end                                   check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[101]  u_fifo1.input_data_q[37]$_DFF_PP0_/D  hold   0.805   0.953    1       0.174  0.014  -0.000    +0.104  hold at a port register
     cand_data[170]  u_fifo2.input_data_q[42]$_DFF_PP0_/D  hold   0.805   0.938    1       0.145  0.024  -0.000    +0.109  hold at a port register
     cand_data[145]  u_fifo2.input_data_q[17]$_DFF_PP0_/D  hold   0.805   0.933    1       0.138  0.032  -0.000    +0.110  hold at a port register

   shift mode, setup at slow_1p08V_125C: worst +3.5976 ns, sign-off +4.0612 ns, difference 0.4637 ns, flat timing +3.597 ns

     start  end                                              check                launch  capture  stages  cell   wire   external  slack   limited by
     rst_n  u_tile1/g_side[6].u_side.q[3]$_DFF_PN0_/RESET_B  recovery, max_delay  -       -        19      4.162  0.303  0.000     +3.598  reset bound of one period
     rst_n  u_tile1/g_side[4].u_side.q[2]$_DFF_PN0_/RESET_B  recovery, max_delay  -       -        19      4.162  0.303  0.000     +3.598  reset bound of one period
     rst_n  u_tile1/g_side[4].u_side.q[1]$_DFF_PN0_/RESET_B  recovery, max_delay  -       -        19      4.162  0.303  0.000     +3.601  reset bound of one period

   shift mode, hold at fast_1p32V_m40C: worst +0.1043 ns, sign-off +0.0913 ns, difference 0.0130 ns, flat timing +0.115 ns

     start           end                                   check  launch  capture  stages  cell   wire   external  slack   limited by
     cand_data[101]  u_fifo1.input_data_q[37]$_DFF_PP0_/D  hold   0.805   0.953    1       0.174  0.014  -0.000    +0.104  hold at a port register
     cand_data[170]  u_fifo2.input_data_q[42]$_DFF_PP0_/D  hold   0.805   0.938    1       0.145  0.024  -0.000    +0.109  hold at a port register
     cand_data[145]  u_fifo2.input_data_q[17]$_DFF_PP0_/D  hold   0.805   0.933    1       0.138  0.032  -0.000    +0.110  hold at a port register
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

The paths of the lane mask on the filled top (``make mask-paths``, one corner a session, run by hand on this
run's build):

.. code-block:: text

   -- mask paths: bus into MASK, worst setup 5.827 ns at slow_1p08V_125C (hresetn), to u_control.u_ahb_slave.mask_q[3]$_DFF_PN0_/RESET_B
   -- mask paths: MASK into the synchronizers, worst setup 4.779 ns at slow_1p08V_125C (u_control.u_ahb_slave.mask_q[3]$_DFF_PN0_/Q), to u_control.g_lane[3].u_mask_sync.sync_stage1_q$_DFF_PP0_/D
   -- mask paths: synchronizer stages, worst setup 6.445 ns at slow_1p08V_125C
   -- mask paths: synchronizers to the FIFO inputs, worst setup 5.090 ns at slow_1p08V_125C (u_control.g_lane[1].u_mask_sync.sync_stage2_q$_DFF_PP0_/Q), to u_fifo1.ready_q$_DFF_PP0_/D
   -- mask paths: bus into MASK, worst hold 0.151 ns at fast_1p32V_m40C (ahb_hwdata[3]), to u_control.u_ahb_slave.mask_q[3]$_DFF_PN0_/D
   -- mask paths: MASK into the synchronizers, no hold check, since the constraints leave hold out between hclk and clk
   -- mask paths: synchronizer stages, worst hold 0.172 ns at fast_1p32V_m40C
   -- mask paths: synchronizers to the FIFO inputs, worst hold 0.173 ns at fast_1p32V_m40C

Clock
-----

The project's clock report on the filled top gives ``clk`` an insertion of 2.360 ns and a skew of 0.412 ns over
the domain with the tiles and memories (1.948 to 2.360 ns), within the target of 0.45 ns. The earliest sink is
``u_fifo0.u_sram_high``'s ``A_CLK``, one buffer ahead of its read flops by its planned lead, and the latest is
``u_hist0.g_flag_group[0].pending_q[8]``, behind its flag group's gate on the south0 tap. Each memory leads its
read flops by 0.197 to 0.254 ns. ``hclk`` has 1.336 ns of insertion and 0.106 ns of skew. Sign-off's clock
check gives 115.3 ps of clock slew at the typical corner, under the 130 ps asked. The tile's skew stays 0.092 ns
with its three spare gates as released.

Flat timing with fill, both modes (``make top-flat-timing``): functional setup +0.610 ns and hold +0.115 ns,
shift setup +3.597 ns and hold +0.115 ns, the tracker loop +0.955 ns in every tile with no exception, the
compute reset +4.369 / +0.169 ns and the fabric reset +5.708 / +0.291 ns (recovery / removal), ``scan_en``
+25.888 ns setup and +0.172 ns hold. The flat timing check times both corners in one session, and its fast
hold read 31 ps high in run ``release-2.0``; the worst-path sessions above give the fast corner alone.

Idle and masked power
---------------------

The project's own analysis (``make idle-power``, run by hand on this run's build, zero-delay activity, flow
extraction with fill). The masked run feeds the workload's candidates to every lane with ``MASK`` = 0x1 for the
workload's 7,379 cycles, checks the unmasked lanes' segments and bins, and sees no segment and empty bins from
lane 0:

.. Generated by python3 scripts/idle_table.py --column release-2.0b=build/power/reports (in the run's build)

.. list-table::
   :header-rows: 1

   * - Run (mW)
     - ``release-1.3``
     - ``release-1.4``
     - ``release-2.0b``
   * - all lanes configured and idle, total
     - 13.88
     - 14.02
     - 14.03
   * - the ``gaps`` run, whole
     - 41.98
     - 42.12
     - 42.26
   * - the ``workload`` run, for comparison with sign-off
     - 75.70
     - 75.84
     - 75.75
   * - the ``masked`` run, lane 0 masked
     -
     -
     - 60.64

The columns of releases 1.3 and 1.4 are those of the record of run ``release-1.4``. Masking lane 0 saves 15.1 mW:
its tile falls to its idle 0.78 mW, the SRAMs by 4.14 mW and the top's cells by 1.46 mW.

Layout
------

.. image:: top-route.png
   :alt: routed release 2.0 top with its four tiles and twelve SRAMs
   :width: 640

Open and not checked
--------------------

- The goal's margin is 0.185 mW (74.815 mW against 75.0), 0.067 mW below release 1.4's figure.
- Sign-off setup fell from +1.000 to +0.795 ns, at ``u_hist2``'s SRAM enable, after the shift hold repair
  moved cells there.
- The flat timing check and the flow's repairs time both corners in one session, which reads the fast corner's
  hold high. Only the new shift stage, the worst-path sessions and the views time the fast corner alone. The
  check was not changed in this release.
- Mutants: top 27 of 30 (survivors 18, 24, 31) and control 17 of 20 (90, 98, 100), tile 18, 21, 91 and 96, as
  listed in the record of run ``mutants-r13``. The one lane-mask mutant of the draw (the discard) is killed, and
  no other seed was run.
- The bench's probes inside the window take only the histogram to judge keeping after a clear, since a
  following accepted candidate would carry a segment count that depends on the probe.
- The tile's three spare gates meet the cause of G3 and were left as released (tile skew 0.092 ns).
- The rehearsal ran in the development build with the same base (run ``eco-02-rehearsal``), not in the release's
  clean build, and the stricter antenna deck was not run on this release.
- Metal fill is not in sign-off's extraction, and the GatPoly fill is bounded (15.5 fF at most in all), not
  extracted.

Release 1.4 rebuilt from its tag
--------------------------------

Run ``release-1.4r`` cloned tag ``v1.4`` (9f19efd) the same way and ran ``make signoff THREADS=8`` from 04:03 to
06:19 (136 minutes, exit 0). It rebuilt the tile, the release 1.3 base and the lane-mask change on it, signed
off all three and ran every project check of release 1.4 with its bad cases. The base layers equal the committed
digests before and after the change, and the figures equal those of run ``release-1.4``:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tarpon_sf: 32 passed; not applicable: frozen, faults
   -- base: PASS build/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent
   figures: power_mw=74.822                     (connected ECO netlist, before routing)
   SIGNOFF PASS tarpon_sf.eco: 33 passed; not applicable: faults
   -- base: PASS build/eco/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent
   figures: ... power_mw=74.882 period_ns=8.3167 setup_slack_ns=0.99992 hold_slack_ns=0.053159 ...

The sign-off command now also compares the figures with ``runs/signoff.csv`` (``record``), which passed at all
three levels, since the tag's file holds those figures.
