release-1.4: a lane mask for the candidate inputs, by a metal-only change on the release 1.3 base
=================================================================================================

Release 1.4 is release 1.3 with one mask bit per lane, added as a part whose base layers are already made would
be changed: in the metal layers of the top alone, on the release 1.3 base, with the tile as released. Software
writes ``MASK`` at 0x038, and while lane k's bit is set every candidate taken at that lane's inputs is discarded
before its FIFO, so that a cosmic or calibration run can leave a noisy or dead quarter of the chamber out. The
specification (Lane mask) and the interface specification (register map, resets) give the behaviour, its
window of 4 ``clk`` cycles and what each reset does. The base's RTL, scripts and views are as released, and
``make`` still rebuilds the base, whose GDS equals the committed base-layer digests.

Run
---

Commit 42874d9 was cloned afresh beside the locked limits, with ``build/`` linked to an empty folder and an empty
home folder, and built and signed off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (run
``release-1.4``), started at 00:48 and ended with exit 0 at 02:48 (121 minutes). It built and signed off the tile
and the release 1.3 top, applied the lane-mask change to that top, wrote the changed part's views and signed it
off, and ran every project check of both releases with their bad cases:

.. code-block:: text

   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  drc          3 of 3 items passed, 2118 s
   SIGNOFF PASS tarpon_sf: 31 passed; not applicable: frozen, faults, record
   -- base: PASS build/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent
   figures: power_mw=74.822                     (connected ECO netlist, before routing)
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lock         1 of 1 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  crossings    11 of 11 items passed, 78 s
   PASS  gatesim      24 of 24 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 154 s
   PASS  frozen       3 of 3 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  lvs          12 of 12 items passed, 630 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tarpon_sf.eco: 32 passed; not applicable: faults, record
   -- base: PASS build/eco/tarpon_sf/final.gds matches views/base/tarpon_sf.base.txt: 12 base layers present, 228 absent

The tile's and the base top's figures equal release 1.3's, and ``--record`` left their rows of
``runs/signoff.csv`` unchanged and added the ECO'd top's. The changed part's views that ``make eco-handoff`` wrote
equal those committed under ``views/eco/``, and the base's hand-off still writes ``views/`` unchanged.

Two earlier trials in the development build set the release's change list. The first full sign-off of the
routed change failed ``clocks`` on the synchronizers' clock slew (see Power), and ``lvs`` and ``levels`` only
because that build held no signed-off tile. A first clean build of 5bccbe4 was stopped before its top, since
its scan check would have failed on the table's rows of moved clock pins, which it read as flops of the change
under their old names (fixed in 42874d9).

The change
----------

The RTL and bench change is ``eco/lane_mask.patch``, which ``make eco-sources`` applies to a copy of ``rtl/``
and ``tb/`` in ``build/eco/src``. The ECO's design file ``designs/tarpon_sf.eco.json`` lists that copy, and
``make eco-synth`` synthesizes it (18,449 cells against 18,408, 5,661 registers against 5,649). The RTL adds the
register and its write and read in the bus slave, a two-flop synchronizer per lane in the control block, and
``cand_valid & ~lane_mask`` at each FIFO's input. The address decode treats offset 14 of lane page 0 as
readable and writable, and a read of it returns ``MASK`` through the register-data multiplexer.

The change on the layout is the gate list ``flow/eco/lane_mask.gates``. ``scripts/eco_map.py`` takes the
nearest free spare of each kind for each gate from the base's DEF and writes the change list
``flow/eco/lane_mask.changes`` and the table ``flow/eco/lane_mask.cells.tsv``, which give every cell with its
group and place. The change uses 56 spare gates and flops of 28 groups and two groups' tie-highs, and moves 12
input pins of existing cells:

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Groups, place
     - Existing pins moved
   * - address decode: ``ahb_haddr[7:2]`` = 001110 shows offset 4 to the slave's decode, which is readable,
       writable and not ``CONTROL``
     - 2 ``nor2``, 2 ``nand2``, 1 ``mux2``, 2 ``xor2``
     - 1, 5 (510 to 585, 147 to 219 um)
     - the decode's inputs of ``ahb_haddr[5]`` (``_21982_``, ``_21987_``, ``_22001_``) and ``ahb_haddr[3]``
       (``_21983_``)
   * - write strobe: ``write_q`` with ``word_q[3:0]`` = 14
     - 2 ``nand2``, 1 ``nor2``, 1 ``mux2``
     - 4, 6, 25
     -
   * - read select: ``state_q`` = READ, settled, ``word_q[3:0]`` = 14
     - 4 ``nor2``, 3 ``nand2``
     - 7, 25, 26, 45
     -
   * - ``MASK[3:0]``: four ``hclk`` spare flops renamed ``u_control.u_ahb_slave.mask_q[k]$_DFFE_PN0P_``, each
       with a hold multiplexer
     - 4 flops, 4 ``mux2``
     - 1, 5, 6, 7, 25, 26 (507 to 1026, 143 to 249 um)
     -
   * - read-back into ``hrdata_q[3:0]``
     - 4 ``mux2``
     - 8, 22, 24, 45
     - ``D`` of ``hrdata_q[0]`` to ``[3]``
   * - synchronizers: eight ``clk`` spare flops renamed ``u_control.g_lane[k].u_mask_sync.sync_stage1_q`` and
       ``sync_stage2_q``
     - 8 flops
     - 5, 6, 24, 25, 44, 45, 46, 47 (570 to 1013, 170 to 408 um)
     -
   * - the four bits to the lanes: a driver after each second stage, repeaters on the way north
     - 14 ``buf_2``
     - 24, 27, 41, 44, 45, 47, 51, 56, 64, 79, 81, 88, 96, 100
     -
   * - discard gate at each lane's ``cand_valid`` input, after its input buffer
     - 4 ``mux2``
     - 102, 137, 127, 130 (at the FIFOs' north side)
     - ``remap17371/A``, ``_18787_/A``, ``_18789_/A``, ``_18791_/A``
   * - clock gates turned on
     - ``spare_clock_gate_hclk0`` from ``spare_g27_tiehi0``, ``spare_clock_gate_clk1`` from ``spare_g26_tiehi0``
     -
     -

The change makes 58 new nets and renames 12 flops. With the tie nets that its inputs leave, the two clock gates'
enables, the three tree buffers that it stops and the clock pins that it moves, the ECO stage routed 139 nets
again (316 pin changes). The spares left after the change, by part of the die (columns
and rows of 813 x 815 um, from the table):

.. list-table::
   :header-rows: 1

   * - part
     - a21oi
     - antennanp
     - buf
     - dlygate4sd3
     - flop
     - inv
     - mux2
     - nand2
     - nor2
     - o21ai
     - xor2
   * - x0y0
     - 21
     - 20
     - 16
     - 20
     - 17
     - 21
     - 14
     - 17
     - 17
     - 21
     - 18
   * - x0y1
     - 16
     - 17
     - 16
     - 17
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 17
   * - x1y0
     - 16
     - 16
     - 13
     - 16
     - 17
     - 16
     - 12
     - 13
     - 13
     - 15
     - 16
   * - x1y1
     - 14
     - 14
     - 13
     - 14
     - 14
     - 14
     - 13
     - 14
     - 14
     - 14
     - 14
   * - x2y0
     - 21
     - 21
     - 20
     - 21
     - 22
     - 21
     - 22
     - 21
     - 21
     - 22
     - 22
   * - x2y1
     - 19
     - 19
     - 17
     - 19
     - 19
     - 19
     - 18
     - 19
     - 19
     - 19
     - 19
   * - x3y0
     - 22
     - 22
     - 21
     - 22
     - 21
     - 22
     - 21
     - 22
     - 22
     - 22
     - 21
   * - x3y1
     - 16
     - 16
     - 15
     - 16
     - 16
     - 16
     - 15
     - 16
     - 16
     - 16
     - 16

The change leaves 142 spare flops (the four it unclocks among them), 131 ``mux2`` and ``buf_2``, 138 ``nand2`` and
``nor2``, 143 ``xor2`` and every ``inv``, ``a21oi``, ``o21ai``, delay cell and diode of the 145 groups. The part
of the slave's corner (x1y0) has the fewest: 12 ``mux2`` and 13 ``nand2``, ``nor2`` and ``buf_2``.

Power
-----

Turning a spare clock gate on clocks every flop behind it and the gate's own tree. Each of the two gates feeds
a root buffer and two leaf buffers of eight and seven flops. The power of the connected netlist was measured
at the workload before routing (``make eco-power-connect``, sign-off's power check on the connected but
unrouted DEF; the top's own run, the tiles' 4 x 9.786 mW come on top):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Top's own power
     - Difference to the base
   * - base, release 1.3 (run base-power)
     - 35.597 mW
     -
   * - both gates' whole trees on
     - 35.875 mW
     - +0.278 mW, 75.02 mW in all, over the goal
   * - unused leaf of each gate stopped, unused ``hclk`` flops of the used leaf unclocked
     - 35.701 mW
     - +0.104 mW
   * - the release's list: ``clk`` flops on the root buffer, both ``clk`` leaves stopped
     - 35.677 mW
     - +0.080 mW

A stopped leaf buffer takes its input from a tie-low, and an unclocked flop's clock pin goes to a tie-low net
with room. The last step came from the first sign-off of the routed change, whose ``clocks`` check found the
eight synchronizer flops at 153.5 ps of clock slew at the typical corner against 150 ps: the ``clk`` leaf buffer
(``sg13g2_buf_4``) drove them over 450 um. They now take their clock from the gate's root buffer
(``sg13g2_buf_8``), and the leaf buffer stops too. With the mask bits at reset the power goal holds at the
workload:

.. code-block:: text

   PASS  power        4 of 4 items passed, 163 s
   goals  power_mw  74.882 (at most 75), power_window_share 0.99992 (at least 0.95)

That is 74.88 mW against 74.74 mW for release 1.3: the top's clock tree +0.074 mW and its registers +0.067 mW.
The margin to the goal is 0.12 mW. The benches leave ``MASK`` at its reset value, so this is the power with every
lane unmasked; a masked lane would draw less, which was not measured.

Masks touched
-------------

``make eco-masks`` compares every layer and datatype of the ECO'd GDS with the base's, cell by cell, vias
counted with the metal cell that places them:

.. code-block:: text

   -- masks: touched 8/0 Metal1.drawing (metal): 1 cells (tarpon_sf), 115238 -> 115293 shapes, 6.7 um2 of difference
   -- masks: touched 19/0 Via1.drawing (metal): 1 cells (tarpon_sf), 182320 -> 182375 shapes, 3.9 um2 of difference
   -- masks: touched 67/0 Metal5.drawing (metal): 1 cells (tarpon_sf), 101679 -> 101980 shapes, 3184.9 um2 of difference
   -- masks: 13 of 49 layers touched, 36 as in the base

Only the top cell changed. The change touches nine masks: Metal1 to Metal5 and Via1 to Via4, with the metal fill
of Metal2 to Metal5, which is drawn on the same masks. TopVia1, TopMetal1, TopVia2 and TopMetal2 and every layer
below Metal1 are as in the base, so a re-spin of this change costs nine metal and via masks. Metal1 changes by
6.7 um2 where the router reached pins of the spare cells.

Base-layer comparisons
----------------------

The rebuilt base top matched the committed digest before the change (``make eco-base-check``, part of
``make eco-gds``), and the ECO'd GDS matched the same digest after it (``make eco-check``), each with 12 base
layers present and 228 absent. ``make base-check-bad`` again rejected the three bad copies (a moved cell, a
removed Activ fill shape, a grown NWell shape). Sign-off's ``frozen`` check with ``keep = ["base_layers", "pins",
"outline"]`` passed against the signed-off DEF:

.. code-block:: text

   figures: cells_added=14 cells_removed=12 cells_resized=0 cells_moved=0 nets_rerouted=145

The twelve removed and twelve of the added cells are the renamed flops: their placement dump lines differ only by
the name, with the same master, place and orientation. The other two added cells were not traced. The rehearsal
also counted two, with the same two spare gates turned on.

Before and after
----------------

Both columns are sign-off figures of a whole clean build: ``release-1.3`` and this run, the top's being the ECO'd
top's (``tarpon_sf.eco``). Power is at the workload, typical corner; slack at the slow corner and hold at the fast
corner.

.. Generated by python3 scripts/release_table.py from the sign-off reports of run release-1.4

.. list-table:: tarpon_tile
   :header-rows: 1

   * - Figure
     - release-1.3
     - release-1.4
   * - power at the workload (mW)
     - 9.79
     - 9.79
   * - clock tree (mW)
     - 1.566
     - 1.566
   * - registers (mW)
     - 6.166
     - 6.166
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
     - release-1.3
     - release-1.4
   * - power at the workload (mW)
     - 74.74
     - 74.88
   * - clock tree (mW)
     - 5.294
     - 5.368
   * - registers (mW)
     - 10.180
     - 10.247
   * - logic (mW)
     - 3.240
     - 3.241
   * - macros: SRAMs, and tiles at the top (mW)
     - 56.027
     - 56.027
   * - leakage (mW)
     - 0.073
     - 0.073
   * - setup slack, slow (ns)
     - +1.000
     - +1.000
   * - hold slack, fast (ns)
     - +0.053
     - +0.053
   * - clock latency (ns)
     - 2.248
     - 2.250
   * - clock skew (ns)
     - 0.355
     - 0.453
   * - clock slew (ps)
     - 100
     - 147
   * - cells after synthesis
     - 18408
     - 18449
   * - cells placed
     - 31519
     - 31519
   * - registers
     - 5649
     - 5661
   * - cell area (um2)
     - 619567
     - 619567
   * - utilisation (%)
     - 72.2
     - 72.2
   * - wire length (um)
     - 3029462
     - 3046880
   * - IR drop (%)
     - 0.175
     - 0.175

The top's cells and area are those of release 1.3, since the change adds no cell. Sign-off's clock skew rose from
0.355 to 0.453 ns and its clock slew from 100 to 147 ps, both from the eight synchronizer flops on the spare
gate's root buffer, which are clocked earlier than the top's other registers and see the slowest edge (147.45 ps
against the limit of 150 ps). The project's clock report reads the base top and gives 2.466 ns of insertion and
0.481 ns of skew, as in release 1.3. IR drop is 0.175% at both.

Worst paths
-----------

``make eco-worst-paths`` timed the ECO'd top on its sign-off's netlist and parasitics (``build/eco/paths/top.txt``):

.. code-block:: text

   func setup  u_fifo1.u_sram_low.u_macro/B_DOUT[27] -> u_fifo1.capture_data_q[27]/D    +1.000  SRAM read access
   func setup  u_fifo0.u_sram_high.u_macro/B_DOUT[23] -> u_fifo0.capture_data_q[55]/D   +1.000  SRAM read access
   func setup  u_fifo0.u_sram_low.u_macro/B_DOUT[21] -> u_fifo0.capture_data_q[21]/D    +1.001  SRAM read access
   func hold   u_hist3.earlier_write_q[31]/Q -> u_hist3.u_sram.u_macro/A_DIN[31]          +0.053  hold at SRAM input
   func hold   u_hist3.in_bin_q[6]/Q -> u_hist3.u_sram.u_macro/B_ADDR[6]                  +0.054
   func hold   u_hist1.earlier_write_q[31]/Q -> u_hist1.u_sram.u_macro/A_DIN[30]          +0.057
   shift setup rst_n -> u_seg1.east_data_q[40]/RESET_B                                   +4.520  reset bound of one period
   shift hold  as in func                                                                +0.053

These are release 1.3's paths. The tile's are unchanged. The worst paths through the change's 58 nets
(``make eco-paths``, the flow's timing of the filled ECO'd top):

.. code-block:: text

   max +1.712 cand_valid[0] -> u_fifo0.ready_q$_DFF_PP0_/D
   max +2.256 cand_valid[2] -> u_fifo2.ready_q$_DFF_PP0_/D
   max +2.742 ahb_haddr[7] -> u_control.u_ahb_slave.hreadyout_q$_DFF_PN1_/D
   min +0.103 u_control.g_lane[3].u_mask_sync.sync_stage1_q -> sync_stage2_q
   min +0.126 ahb_hwdata[1] -> u_control.u_ahb_slave.mask_q[1]$_DFFE_PN0P_/D
   min +0.148 ahb_hwdata[0] -> u_control.u_ahb_slave.mask_q[0]$_DFFE_PN0P_/D

No delay cell was needed. The crossing from ``mask_q`` into the first stages is bound to 8.3 ns by
``constraints/tarpon_sf.eco.func.sdc`` and listed as a synchronizer in the ECO's configuration, and sign-off's
``crossings`` check passed it.

Clock skew of release 1.3
-------------------------

Run ``top-11-skew-trace`` traced the rise of the top's ``clk`` skew from 0.406 ns (release 1.2) to 0.481 ns
(release 1.3). The tree builder took the nine spare clock gates on the taps as sinks with no latency below them
and left ``sg13g2_buf_2`` and ``sg13g2_buf_4`` leaves in front of the histogram flag groups' clock gates on the
south3 tap, and the recovery stage stepped those leaves down a size without judging their own slew. Without the
spare gates and flops in the placement the skew is 0.449 ns, without any spare 0.411 ns, and with the 22 leaves
in front of clock gates given their sizes back 0.412 ns. The ECO cannot move the tree, so release 1.4 keeps
release 1.3's tree.

Scan, antenna and idle power
----------------------------

The function checks of the ECO's configuration ran on the patched copy: the twelve bench runs pass, coverage is
99.4% of lines and 98.9% of branches, 27 of 30 mutants and 17 of 20 in control logic are caught, and the gate
simulation passes on the changed RTL's synthesis and on the ECO'd netlist from three random starts and all ones.
The mask's tests are in the changed bench's ``registers`` run (testbench guide). Sign-off's ``equiv`` compared
the ECO'd netlist with the changed RTL's synthesis and ``rtl`` with the changed RTL. Both passed with the renamed
flops, and in the development build ``equiv`` of the base's netlist against the changed RTL failed on 273 registers,
as it must.

``make eco-scan-check`` held the ECO'd top to the scan targets with the change's table:

.. code-block:: text

   -- pass: every flop of the ECO found once (16 of 16)
   -- pass: every scan flop on a chain (5649 of 5649)
   -- pass: every flop of the ECO off the chains (16 of 16)
   -- pass: chains balanced: clk 716, 717, 717, 716, 717, 717, 717; hclk 632 flops
   SCAN SHIFT PASS

The new state that is not scanned is the four ``mask_q`` flops and the eight synchronizer flops. The four
unclocked spare flops are counted with them. ``make eco-scan-check-bad`` rejected a renamed flop stitched into a
chain, a table whose names match no cell, a stale table, a broken chain, and the existing spare cases as before.

The kit's antenna deck with the stricter diode rule of the sign-off notes (``make eco-antenna``, in this run's
build after the release run) found no marker on the ECO'd GDS, since rerouted long nets can break the rules:

.. code-block:: text

   == antenna: PASS, 0 markers in 0 of 31 categories, 810 s (build/checks/eco_antenna/antenna.lyrdb)

Sign-off's own ``antenna`` check passed too, and the ECO stage's check found no net over the rules, so no spare
diode was used. ``make eco-antenna-bad`` showed the target failing on a gate under 1 mm of unprotected Metal1.

The project's idle power (``make idle-power`` on the base and ``make idle-power-eco``, zero-delay activity, one
seed, typical corner) rises by 0.14 mW in every run, all of it in the top's cells and clock tree:

.. Generated by python3 scripts/idle_table.py --column release-1.3=build/power/reports --column release-1.4=build/power/eco/reports

.. list-table::
   :header-rows: 1

   * - Run (mW)
     - ``release-1.3``
     - ``release-1.4``
   * - all lanes configured and idle, total
     - 13.88
     - 14.02
   * - of it the tiles, with their trees
     - 3.12
     - 3.12
   * - of it the top's clock tree
     - 4.78
     - 4.86
   * - the ``gaps`` run, whole
     - 41.98
     - 42.12
   * - the ``workload`` run, for comparison with sign-off
     - 75.70
     - 75.84

Picture
-------

.. image:: top-eco-lane-mask.png
   :alt: the ECO'd top with the change's cells and nets
   :width: 800

The change's ``hclk`` cells are yellow, its ``clk`` cells blue, moved pins of existing cells green, and the
stopped buffers and unclocked flops magenta. Lines join each new net's driver with its loads.

Open and not checked
--------------------

- The power goal's margin is 0.12 mW (74.88 of 75.0 mW), with every lane unmasked.
- The synchronizer flops' clock slew is 147.45 ps against the limit of 150 ps at the typical corner.
- Sign-off's ``frozen`` check counts two added cells beyond the twelve renamed flops. They were not traced.
- The flat timing, the view check and the project's clock report read the base top. The ECO'd top's timing rests
  on its own sign-off, its worst paths and the flow's timing of the change's nets, not on a flat run.
- Inside the stated window the bench sends only candidates that leave no trace, so a real candidate there is not
  checked to be kept or discarded whole. That the compute reset clears the ``clk`` copies is not seen at the
  ports, since a lane takes nothing until it is configured again.
- The power with a lane masked was not measured, and no proof covers the mask logic beyond ``equiv`` and ``rtl``.
- The stricter antenna deck and the idle power ran on this run's build after ``make signoff``, by hand; they are
  not part of it. The release 1.3 tag was not rebuilt this session.
- Metal fill stays out of sign-off's extraction, and the Activ and GatPoly fill is bounded, not extracted.
