release-1.4: a lane mask for the candidate inputs, by a metal-only change on the release 1.3 base
================================================================================================

Release 1.4 is release 1.3 with one mask bit per lane, added as a part whose base layers are already made would
be changed: in the metal layers of the top alone, on the release 1.3 base, with the tile as released. Software
writes ``MASK`` at 0x038, and while lane k's bit is set every candidate taken at that lane's inputs is discarded
before its FIFO, so that a cosmic or calibration run can leave a noisy or dead quarter of the chamber out. The
specification (Lane mask) and the interface specification (register map, resets) give the behaviour, its
window of 4 ``clk`` cycles and what each reset does. The base's RTL, scripts and views are as released, and
``make`` still rebuilds the base, whose GDS equals the committed base-layer digests.

Run
---

RUN_SECTION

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

SPARES_LEFT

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

POWER_LINE

Masks touched
-------------

``make eco-masks`` compares every layer and datatype of the ECO'd GDS with the base's, cell by cell, vias
counted with the metal cell that places them:

MASKS_SECTION

Base-layer comparisons
----------------------

BASE_SECTION

Before and after
----------------

TABLES

Worst paths
-----------

PATHS_SECTION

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

SCAN_SECTION

Picture
-------

.. image:: top-eco-lane-mask.png
   :alt: the ECO'd top with the change's cells and nets
   :width: 800

The change's ``hclk`` cells are yellow, its ``clk`` cells blue, moved pins of existing cells green, and the
stopped buffers and unclocked flops magenta. Lines join each new net's driver with its loads.

Open and not checked
--------------------

OPEN_SECTION
