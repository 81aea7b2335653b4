Tarpon-SF integration guide
===========================

Tarpon-SF is a hardened block ``tarpon_sf`` in IHP SG13G2, 3,252.96 x 1,629.18 um, with four hardened
``tarpon_tile`` instances and twelve two-port SRAMs inside it. It runs on the compute clock ``clk`` at
120.24 MHz (8.3167 ns) and the fabric clock ``hclk`` at 75 MHz (13.333 ns), which are asynchronous to each
other, and it is specified at these two frequencies only. Candidates enter on the north edge, segments leave on
the east edge, and the AHB-Lite slave, the clocks, the resets and the scan ports sit at the west end of the south
edge. The block is signed off with 5% on-chip variation at the slow corner (1.08 V, 125 C) and for hold at the
fast corner (1.32 V, -40 C).

This guide tells you what you receive, how the views are built and checked, and what the block expects of the
chip around it. The behaviour at the ports is in the Tarpon-SF interface specification, and the design's budgets
are derived in the Tarpon-SF specification. Figures name the run that made them. ``release-1.1`` is the clean build of the release.

Hand-off views
--------------

``make handoff`` writes the views from the signed-off layout into ``build/handoff``. The abstract and the four
timing models are also committed in ``views/``, and the block's sign-off compares the committed copies with
the ones just built (the ``rebuilt`` check, which allows Liberty figures to differ by 1% or 0.5 ps).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``tarpon_sf.gds``
     - the routed block with the tiles' layout and the SRAMs' layout merged in
     - no
   * - ``tarpon_sf.lef``
     - abstract: size, signal pins on the edges, supply pins on the TopMetal1 and TopMetal2 straps,
       obstructions over Metal1 to TopMetal2 on the whole die
     - ``views/``
   * - ``tarpon_sf_slow_1p08V_125C.lib``
     - timing model of the functional mode at the slow corner
     - ``views/``
   * - ``tarpon_sf_fast_1p32V_m40C.lib``
     - timing model of the functional mode at the fast corner
     - ``views/``
   * - ``tarpon_sf_shift_slow_1p08V_125C.lib``
     - timing model of the scan shift mode at the slow corner
     - ``views/``
   * - ``tarpon_sf_shift_fast_1p32V_m40C.lib``
     - timing model of the scan shift mode at the fast corner
     - ``views/``
   * - ``tarpon_sf.v``
     - routed netlist, tiles and SRAMs as instances
     - no
   * - ``tarpon_sf_slow_1p08V_125C.spef``, ``tarpon_sf_fast_1p32V_m40C.spef``
     - parasitics of the top's own wiring at each corner
     - no
   * - ``tarpon_sf.func.sdc``, ``tarpon_sf.shift.sdc``
     - plain constraints of the functional and the scan shift mode, resolved for the routed block
     - no, written from ``constraints/``
   * - ``MANIFEST.txt``
     - the commit the views were built from and the SHA-256 of every file
     - no

The abstract blocks every layer from Metal1 to TopMetal2 over the whole die. You route nothing over the block,
and the only connections on TopMetal1 and TopMetal2 are the supply pins at the die's edge. Signal pins carry
antenna figures.

Each timing model describes one mode at one corner. It holds the setup and hold constraints of every data
input against ``clk`` or ``hclk``, the recovery and removal constraints of the resets, the clock-to-output
delays of every output with early and late values, and the latency from each clock pin to the block's
registers as clock tree path arcs. Each mode and corner is written in a session of its own, because with
several corners loaded every model gets the slow corner's clock-to-output. The model is written from the
routed block with its extracted parasitics and the tiles' own models, under the mode's constraints without
derates and without driving cells, so that your own derates apply once and no driver is counted into the
arcs. Under those constraints every port budget counts from the clock at the port, since a model has no
registers.

The control inputs have these arcs:

.. list-table::
   :header-rows: 1

   * - Port
     - Functional models
     - Shift models
   * - ``rst_n``
     - none
     - recovery and removal on ``clk``
   * - ``hresetn``
     - recovery and removal on ``hclk``
     - recovery and removal on ``hclk``
   * - ``scan_en``
     - none (held at 0)
     - setup and hold on ``clk`` and on ``hclk``
   * - ``test_mode``
     - none (held at 0)
     - none (held at 1)

``rst_n`` has no arc in the functional models because it reaches only the flops of the reset synchronizer,
which take its release onto ``clk``. Its assertion and its release may therefore come at any time, and you
time it in the chip as an asynchronous input. With ``test_mode`` high the synchronizer is bypassed and
``rst_n`` reaches every compute flop, so the shift models carry its recovery and removal on ``clk``, which the
tester must meet. ``hresetn`` is released synchronously to ``hclk`` and reaches
the AHB logic's reset pins directly, so both kinds of model carry its recovery and removal. The model writer
gives these checks as setup and hold arcs, and ``make handoff`` renames them to recovery and removal without
changing their values. ``scan_en`` and ``test_mode`` are static in the functional mode, and ``test_mode`` is
static in the shift mode as well.

Constraints
~~~~~~~~~~~

The block's own constraint files in ``constraints/`` take ``at_mean_arrival`` from the sign-off command's SDC
helper, which counts each port budget from the register clock pin nearest the mean clock arrival. The hand-off
SDC files are plain SDC instead: constraint commands and object queries only, with no sourced file, procedure,
condition or variable. ``make handoff`` writes them with ``flow/top/handoff_sdc.tcl``, which reads the routed
database with the parasitics of the slow and the fast corner, lets the helper pick one pin for each clock that
is nearest the mean at both corners, and names that pin in every input and output delay of the clock. A
comment above the first of them gives the pin and the database and parasitics it was found on. Each file
names its generator in its first lines.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin (routed ``release-1.1`` layout)
     - Its latency against the mean at the top's registers, slow and fast
   * - ``clk``
     - ``u_hist0.g_flag_group[7].pending_q[5]$_DFFE_PP0P_/CLK``
     - -0.3 ps, +0.2 ps
   * - ``hclk``
     - ``u_control.g_lane[3].u_hist_link.command_bin_q[2]$_DFFE_PN0P_/CLK``
     - -0.7 ps, +0.7 ps

The pin names hold ``$`` and brackets as the netlist writes them, so the files quote each name in braces. A
timer that reads SDC without Tcl must take a braced name literally. The pin moves whenever the layout
changes, so use the SDC of the same build as the netlist and parasitics.

Rebuilding and checking the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You rebuild and check the views with:

.. code-block:: text

   make handoff              # layout stages as needed, then the views, the constraints, the copies and the manifest
   make handoff-check        # the views against the routed DEF and flat timing, the constraints against the project's
   make handoff-check-bad    # corrupted copies of the views and constraints, which the check must reject
   make handoff-copy         # copy the abstract and the four models into views/ for a commit

``HANDOFF=folder`` writes to another folder, and ``HANDOFF_LAYOUT=`` writes the views of the layout as it
stands without running any layout stage. The committed copies must be refreshed with ``make handoff-copy``
whenever the layout changes, or the block's sign-off fails on ``rebuilt``.

The check compares the abstract with the routed DEF. The size must equal the die, every pin must have the same
shapes, direction and use, every signal pin must reach the die's edge, the supply pins must cover every
TopMetal1 and TopMetal2 strap of their net, and obstructions and pins together must cover the extent of the
metal on every layer.

It then times every port twice in each mode at each corner, once on the flat block with each tile as its own
netlist and the parasitics of its flow, which hold its fill, and once on the model alone, both under the model's constraints. The worst setup and
hold slack of each port must agree within 20 ps, scan chains 0 to 15 included, whose paths run into the
tiles, so that the tile's model is compared with the tile's netlist as well. (Until ``release-1.1`` those chains
had 75 ps, from when the flat timing read the tile's sign-off parasitics, which leave out its fill.) The kind of check that
ends each port's worst path (setup, recovery, output setup and so on) must be the same on both sides, and the
control inputs must have exactly the arcs of the table above. The clock tree path arcs must equal the
earliest and latest flat clock arrival at the registers within 20 ps, the tiles' registers among them.

Each hand-off SDC must be plain SDC, and it is read on the routed top with each tile as its model, as the
block's sign-off times it and as the SDC was resolved, in a session in which the helper is not defined, which
stops if reading the file defines it. The same ports are timed in another session under the project's own file,
and every port's setup and hold slack must agree within 15 ps. Both sessions leave out the credit of common
clock paths. That credit depends on where in the tree a reference pin stands, and the helper picks its pin anew
in every session: with the credit, two pins within 1 ps of the mean moved an output's slack by up to 0.16 ns.
Without it, each port's slack moves only by the difference of the two pins' latencies. On the flat block the
project's file would count the tiles' registers into the mean as well, which moved every ``clk`` port by up to
88 ps on the ``release-1.1`` layout, so the comparison is not made there.

The check fails as well when the tile's sign-off run, whose netlist the flat timing reads,
recorded another ``build/tarpon_tile/final.def`` than the current one, or when its report cannot be read.
``make top-flat-timing`` stops in the same way.

.. list-table::
   :header-rows: 1

   * - Figure (``make handoff-check``, ``release-1.1``)
     - Slow
     - Fast
   * - largest difference, models, top's ports, functional
     - 5.6 ps
     - 3.1 ps
   * - largest difference, models, top's ports, shift
     - 5.6 ps
     - 3.2 ps
   * - largest difference, models, chain ports 0 to 15, both modes
     - 5.9 ps
     - 1.9 ps
   * - largest difference, hand-off SDC against the project's file, both modes
     - 0.9 ps
     - 0.8 ps
   * - ``clk`` latency in the models, earliest to latest
     - 2.355 to 2.726 ns (2.356 ns flat)
     - 0.966 to 1.112 ns
   * - ``hclk`` latency in the models, earliest to latest
     - 0.997 to 1.036 ns
     - 0.425 to 0.442 ns

The bad case takes corrupted copies, and it passes only if the check fails and reports each fault:

- the abstract with 1.26 um less height, ``seg_valid[0]`` moved by 4.8 um, and the VSS pins on TopMetal2 and
  the Metal3 obstruction removed
- 0.05 ns more setup on ``cand_valid[0]`` in the functional slow model
- a setup arc of ``rst_n`` on ``clk`` in the functional fast model
- 0.1 ns more clock-to-output on ``scan_out[16]`` in the shift slow model, and 0.03 ns more on the tile chain
  port ``scan_out[5]``, which the former 75 ps tolerance would have let pass
- 0.5 ns more input budget on ``scan_in[16]`` in the shift hand-off SDC
- the project's functional file in place of the plain one, whose session must stop and which the plain SDC
  check must reject
- a copy of the tile's sign-off report that records another hash of ``build/tarpon_tile/final.def``
  (``make tile-inputs-bad``)

Pins and budgets
----------------

The pins are placed by edge and region as below. The exact position and layer of every pin is in the abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Region
   * - north
     - ``cand_valid[k]``, ``cand_ready[k]``, ``cand_data[64k+63:64k]``
     - Metal2
     - lane k above the side channel of column k, at x = 206.88 + 759.36 k um and about 62 um wide
       (layout of ``release-1.1``)
   * - east
     - ``seg_data``, ``seg_valid``
     - Metal3, Metal5
     - between the histogram memories and the tiles, y = 308.70 to 445.62 um (layout of
       ``release-1.1``)
   * - south
     - ``clk``, ``rst_n``
     - Metal4, Metal2
     - southwest corner, x = 4.8 to 20.8 um
   * - south
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal2, Metal4
     - west end, x = 24.8 to 155.2 um

The block assumes the budgets below of its neighbours in the functional mode. An input budget is the time the
neighbour takes from its clock edge to the pin, and an output budget is the time the neighbour needs after the
pin, both counted from the mean clock arrival at the block's registers. Every input is assumed to be driven by
``sg13g2_buf_2``, and every output carries 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - In
     - Out
   * - ``cand_data``, ``cand_valid``, ``cand_ready``
     - ``clk``
     - 3.3 ns
     - 3.3 ns
   * - ``seg_data``, ``seg_valid``
     - ``clk``
     -
     - 4.2 ns
   * - ``ahb_*``
     - ``hclk``
     - 6.0 ns
     - 6.0 ns
   * - ``hresetn``
     - ``hclk``
     - 6.0 ns
     -
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
   * - every port in scan shift
     - both at 40 ns
     - 10 ns
     - 10 ns

The hold budgets are 0 ns, so a neighbour's output may change at the clock edge itself.

Clocks
------

``clk`` enters at the southwest corner and ``hclk`` at the west end of the south edge. ``clk`` is carried by a
trunk of ``sg13g2_buf_16`` on Metal4 and Metal5 from a root buffer beside the pin to twelve taps: for each tile
column a tap in the south band (histogram row, logic band, segment path), a tap in the FIFO band, and a driver
of the tile's clock pin. Below each band tap the tree builder builds the rest, each clock gate has a planned
tree of its own, and each SRAM shares its branch with its read-data flops. Pads of small buffers in front of
the taps bring each group to the latest one, with each tile counted at its clock pin plus its own insertion, so
that the tiles' clock pins are reached earlier than the top's registers by about the tiles' own insertion at
every corner. ``hclk`` has a tree of its own from the tree builder.

From release 2.0 the spare clock gates are not sinks of the tree builder. Once the tree is built, each is hung on
the nearest branch of its clock, moved with its tie-low to that branch's nearest pin (see Spare cells). The
power recovery, which
steps the tree's leaves down where the slew allows, judges a leaf in front of clock gates by the slew at the
gates' clock pins as well as at the registers behind them, because a slow edge there delays every register of
the gate.

.. list-table::
   :header-rows: 1

   * - Clock arrival (slow corner, flat, ``release-1.2``)
     - Earliest
     - Latest
     - Skew
   * - top's own registers and SRAM clock pins
     - 1.975 ns
     - 2.381 ns
     - 0.406 ns
   * - ``u_tile0`` to ``u_tile3``, each
     - 2.033 to 2.035 ns
     - 2.161 to 2.162 ns
     - 0.128 ns
   * - whole ``clk`` domain
     - 1.975 ns
     - 2.381 ns
     - 0.406 ns
   * - ``hclk``, 632 registers
     -
     - 1.324 ns
     - 0.107 ns

At the fast corner the ``clk`` domain spans 0.800 to 0.969 ns. The limits are 5.1 ns of insertion and 0.7 ns of
skew. Each SRAM's clock leads its read-data flops by 0.197 to 0.272 ns at the slow corner (0 to 0.3 ns allowed).
Up to release 1.1 the tree builder built the whole tree, with 9 to 17 levels, and its insertion moved by 0.33
to 0.54 ns with small changes of placement or tile views (run ``top-08-clock-insertion``). The planned trunk
was run on the same four pairings of placement and tile views, and its insertion and skew stayed within
0.06 ns on placement estimates and within 0.12 ns on global routes (run ``top-09-clock-distribution``).

The port budgets count from the mean arrival at the top's registers, which is 2.268 ns for ``clk`` and
1.247 ns for ``hclk`` at the slow corner and 0.918 ns and 0.504 ns at the fast corner (``release-1.2``). The
hand-off SDC names the register nearest that mean as each clock's reference pin. You must balance the chip's
tree so that the registers that talk to the block are clocked that much later than the block's clock pin. The
models' clock tree path arcs give the earliest and latest arrival for a tree builder that reads them. Measured
from the clock pin rather than from the mean arrival, the block's inputs need hold time and its outputs come
late, by about the latency, so an unbalanced chip tree fails hold at the inputs.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Alone it
   * - ``rst_n``
     - asynchronous, any time
     - asynchronous, through a synchronizer into the ``clk`` domain
     - empties the FIFOs, clears the tiles, T and the histograms, and holds ``cand_ready`` low until each lane
       has pulled its configuration
   * - ``hresetn``
     - asynchronous, any time
     - synchronous to ``hclk``, within the 6.0 ns input budget
     - returns the staging registers to their defaults and the slave to idle, and leaves the lanes running on
       their last configuration

``hresetn`` resets the AHB logic directly through a buffer tree of its own from its pin, and its recovery and
removal are timed, so the slave takes a transfer in the first ``hclk`` cycle after the release. The tree reaches 396 ends through 57 buffers in 2 levels, with 0.849 ns of insertion, and the worst recovery and removal slack is +5.832 ns and +0.287 ns in the functional mode (flat, ``release-1.1``).
An asynchronous release of ``hresetn`` is not allowed. The Tarpon-SF interface specification, section Resets,
gives the outcome of every access during and after each reset and with both together.

In scan shift ``test_mode`` bypasses the ``rst_n`` synchronizer, and ``rst_n`` then reaches every ``clk`` flop
directly within a bound of 8.3 ns. The tester must hold ``rst_n`` steady while the chains shift, and release it
within the recovery and removal of the shift models. The timing models give each reset's arcs as in Hand-off
views.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Constraints
   * - functional
     - 0
     - 0
     - ``clk`` 8.3167 ns, ``hclk`` 13.333 ns
     - ``tarpon_sf.func.sdc``
   * - scan shift
     - 1
     - 1
     - both 40 ns
     - ``tarpon_sf.shift.sdc``

Every flop is a scan flop, and each chain holds flops of one clock. The SRAMs are disabled while ``scan_en`` is
high, and every clock gate passes the clock. Keep both controls low in normal operation. The functional models
give neither of them an arc. The shift models give ``scan_in`` setup and hold and ``scan_out`` clock-to-output
on the chain's clock, and ``scan_en`` setup and hold on both clocks at 40 ns.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Length (``release-2.0b``)
   * - 0 to 15 (tile k, chain j is chain 4k + j)
     - ``clk``
     - the tiles' flops
     - 469 or 470 (469, 470, 469, 470 in each tile)
   * - 16 to 22
     - ``clk``
     - the top's compute flops
     - 717 or 718
   * - 23
     - ``hclk``
     - the top's fabric flops
     - 636

The lane mask's four register flops are on chain 23 and its eight synchronizer flops on the top's ``clk``
chains, so release 1.4's top chains were shorter (716 or 717, and 632).

Supply
------

The block has one supply, VDD and VSS. Its top grid is a mesh of 3.00 um straps on TopMetal1 (upright, the full
height of the die) at 47.46 um pitch and on TopMetal2 (level, the full width) at 50 um pitch, and it reaches the
tiles' Metal5 straps and the SRAMs through the layers below. The TopMetal1 pitch is a sixteenth of the tiles'
column pitch, so the straps cross every tile in the same lanes, which the tile keeps free of its own fill.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 strap centres (x)
     - TopMetal2 strap centres (y)
   * - VSS
     - 6.075 + 47.46 n um, n = 0 to 68
     - 8.54 + 50 n um, n = 0 to 32
   * - VDD
     - 29.805 + 47.46 n um, n = 0 to 67
     - 33.54 + 50 n um, n = 0 to 31

The chip's grid must join every strap where it meets the die's edge, at both ends of every strap on all four
edges, 200 points on VDD and 204 on VSS. Sign-off fed the grid at exactly those points, and the static drop at the
block's own power was 0.184% on VDD and 0.162% on VSS (2.21 mV, at ``u_tile1``), against the top's share of 2.0%
(``release-1.1``). The tile's own drop of 0.038% on VDD and 0.032% on VSS (``release-1.1``) adds to it. A chip that joins
fewer straps will see more drop, which has not been analysed.

Power
-----

The figures are from the bench's ``workload`` run, four lanes at one candidate a cycle, in the functional mode
at the typical corner (1.20 V, 25 C) over the whole run, with each tile counted by its own run's power. Release
1.2 took 4.3 mW off release 1.1's 78.9 mW with the planned clock trunk, clock gates on the registers that
load rarely and smaller clock tree leaves, without touching the function or the SRAMs' accesses.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at the workload
     - Leakage
     - Run
   * - ``tarpon_sf``, whole block
     - 74.6 mW
     - 0.075 mW without the SRAMs
     - ``release-1.2``
   * - top's own cells (clock tree 5.3, registers 10.2, logic 3.2 mW)
     - 18.7 mW
     - within the 0.075 mW above, most of it in the decap cells
     - ``release-1.2``
   * - each ``tarpon_tile`` (clock tree 1.6, registers 6.2, logic 2.0 mW)
     - 9.76 mW
     - 0.003 mW
     - ``release-1.2``
   * - twelve SRAMs
     - 16.9 mW
     - not reported apart
     - ``release-1.2``

Most cycles of a cosmic or calibration run carry no candidate. The project's own power analysis of the final
netlists (``make idle-power``) gives the figures below. They are estimates of the project, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Run (project's analysis, flow extraction with fill)
     - ``release-1.1``
     - ``release-1.2``
     - ``release-2.0b``
   * - all lanes configured and idle (4,000 cycles)
     - 17.4 mW
     - 14.0 mW
     - 14.0 mW
   * - the bench's ``gaps`` run, whole
     - 45.7 mW
     - 42.0 mW
     - 42.3 mW
   * - the ``workload`` run, for comparison with sign-off
     - 79.8 mW
     - 75.6 mW
     - 75.8 mW
   * - the workload with lane 0 masked (``masked``)
     -
     -
     - 60.6 mW

With the lanes idle only the clock networks toggle. The tiles' own clock gates keep each tile under 1 mW, and
most of the rest is the top's clock tree and its registers' clock pins. The release record gives the method
and what it leaves out.

Fill and density
----------------

Both levels are filled in their own layouts, and both pass the kit's density rules in their sign-off
(``release-1.1``). You add no fill inside the block's outline, and the block's timing already includes its fill.

Metal fill on Metal1 to Metal5, TopMetal1 and TopMetal2 is computed after routing from each level's GDS, which
holds the cells' own metal, and is added to the layout database as fill shapes. The DEF, the GDS and the
extracted parasitics therefore all carry it, and so do the timing models. The shapes are rectangles of 1 to
5 um (5 to 10 um on the TopMetal layers), 0.45 um from any other metal (3.1 um on the TopMetal layers) and at
least the kit's fill space apart. Each layer takes the sparsest of a few patterns that reaches its target, and
every shape is held to the kit's fill rules before it is written.

The tile fills every layer up to TopMetal2 inside its outline, but keeps lanes free where the top's grid crosses
it: 9.2 um wide, centred on x = 11.865 + 23.73 n um on TopMetal1 and y = 12.5 + 25 n um on TopMetal2 in the
tile's own coordinates. Its abstract blocks TopMetal1 and TopMetal2 between the lanes. The top fills around the
tiles, 0.45 um from their outlines (3.1 um on the TopMetal layers), around the SRAMs on Metal1 to Metal4, which
their layout uses, and over the SRAMs on Metal5 and the TopMetal layers, which are the top's own there.

Activ and GatPoly fill cannot be held in the layout database, so only the GDS carries it. The kit's fill script
adds it to the top's GDS outside the tiles and SRAMs, 2 um from their outlines, and leaves out any shape that
would lie over a cell. Most of the top's Activ comes from decap cells, which fill the gaps of its rows with room
left beside each cell. The tiles need no Activ fill.

Global density measured by the kit's density deck, before fill (the routed layouts without any fill, the top
with its decap cells) and after (sign-off, ``release-1.1``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's range
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Activ
     - 35 to 55%
     - 35.77%
     - 35.77%
     - 37.37%
     - 37.46%
   * - GatPoly
     - at least 15%
     - 21.61%
     - 21.61%
     - 23.48%
     - 23.54%
   * - Metal1
     - 35 to 60%
     - 29.06%
     - 44.43%
     - 34.45%
     - 42.38%
   * - Metal2
     - 35 to 60%
     - 8.47%
     - 39.07%
     - 16.95%
     - 44.48%
   * - Metal3
     - 35 to 60%
     - 9.51%
     - 44.93%
     - 20.22%
     - 43.63%
   * - Metal4
     - 35 to 60%
     - 13.90%
     - 47.73%
     - 20.67%
     - 39.79%
   * - Metal5
     - 35 to 60%
     - 11.29%
     - 53.90%
     - 16.90%
     - 43.22%
   * - TopMetal1
     - 25 to 70%
     - 0%
     - 35.27%
     - 12.73%
     - 44.50%
   * - TopMetal2
     - 25 to 70%
     - 0%
     - 37.23%
     - 11.97%
     - 46.00%

The kit's rules on 800 um windows (25 to 75% of metal, 25 to 65% of Activ) pass at both levels as well.

The GatPoly fill, the only fill that extraction does not see, can add at most 0.041 fF to any signal net of
the top (``make top-fill-coupling``, ``release-1.1``). That bound assumes 0.3 um of poly under every wire over
the fill and no shielding by the metal in between, and it is far below what changes a delay by 1 ps.

Worst slack with and without fill, on the flow's extraction of each routed level, which sees the metal fill
in the database (``release-1.1``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup without fill
     - Setup with fill
     - Hold without fill
     - Hold with fill
   * - ``tarpon_tile``
     - +1.006 ns
     - +0.983 ns
     - +0.066 ns
     - +0.072 ns
   * - ``tarpon_sf``
     - +0.844 ns
     - +0.696 ns
     - +0.080 ns
     - +0.084 ns

The sign-off command extracts the layout afresh and leaves the fill out. Its slack for the tile, +1.098 ns of
setup and +0.076 ns of hold, equals that of the unfilled tile of ``release-1.0`` to the picosecond, and for the
top, whose layout changed with the fill, +0.894 ns and +0.058 ns. The timing models are written from the flow's extraction, with the fill.

The abstract blocks every layer from Metal1 to TopMetal2 over the whole die, so the fill lies inside its
obstructions, and the supply pins on the TopMetal straps are unchanged by it.

Parts and releases
------------------

Read 0x038 to tell the parts apart. A release 1.3 part has no lane mask and answers ERROR there. Parts of release
1.4 and 2.0 answer OKAY with ``MASK`` and behave alike at every port and register, with the same window and the
same effect of every reset, so software written for a 1.4 part runs unchanged on 2.0. No register tells a 1.4
part from a 2.0 part, so take the views of the part that you place. The parts are built as follows:

.. list-table::
   :header-rows: 1

   * - Release
     - Base layers
     - Lane mask
     - Views
   * - 1.3
     - its own
     - none
     - its own, with the base-layer digests of its GDS
   * - 1.4
     - those of release 1.3, with a change in the metal layers alone (run ``release-1.4``)
     - logic on the top's spare cells, its register and synchronizer flops spares off the scan chains, the
       synchronizer flops clocked from a spare clock gate's root buffer
     - its own abstract and timing models, kept with the release's tag, and release 1.3's base-layer digests
   * - 2.0
     - a new base, the top laid out again on the tile as released
     - in the RTL, its register and synchronizer flops scan flops on the top's chains
     - new views in ``views/`` and new base-layer digests of the top, the tile's as before

A 2.0 part's scan chains hold the mask's twelve flops and a 1.4 part's do not, so the scan patterns of one part do
not fit the other.

Tarpon-SF-SP
~~~~~~~~~~~~

Release 2.1 adds Tarpon-SF-SP, a second part for the same place in the chip, and rebuilds Tarpon-SF unchanged from
release 2.0. Both parts are the cell ``tarpon_sf`` with the same outline, pins, register map and cycle behaviour
at every port, so software and the chip's wiring serve either part, and no register tells them apart. The
derivative keeps each lane's FIFO in two single-port banks in place of two two-port memories (Tarpon-SF
specification, section Tarpon-SF-SP). Tell the parts apart by their views:

.. list-table::
   :header-rows: 1

   * - Item
     - Tarpon-SF
     - Tarpon-SF-SP
   * - design file and configuration
     - ``design.json``, ``signoff/tarpon_sf.toml``
     - ``designs/tarpon_sf_sp.json``, ``signoff/tarpon_sf_sp.toml``
   * - build
     - ``make top-route``
     - ``make top-route PART=sp``
   * - hand-off folder
     - ``build/handoff``
     - ``build/handoff_sp``
   * - committed abstract and timing models
     - ``views/``
     - ``views/sp/``
   * - base-layer digest
     - ``views/base/tarpon_sf.base.txt``
     - ``views/base/tarpon_sf_sp.base.txt``
   * - FIFO memories
     - eight ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - eight ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - top's own scan flops
     - 5,661
     - 5,961

The files of both parts carry the block's names (``tarpon_sf.lef``, ``tarpon_sf_slow_1p08V_125C.lib`` and so on),
so take every view from one part's folder and never mix them. Each folder's ``MANIFEST.txt`` names its part on its
first line. The scan chains of the two parts differ in length, so each part needs its own scan patterns.

Spare cells
-----------

Both levels hold spare cells for changes in the metal layers alone. The Tarpon-SF specification, section Spare
cells, gives the changes that they are sized for and the mix of a group. Every spare cell's name begins with
``spare_``: the groups are ``spare_gNN_*`` (``spare_g07_nand2_0``, ``spare_g07_clk_flop0``), their tie cells
``spare_gNN_tieloN`` and ``spare_gNN_tiehi0``, and the clock gates ``spare_clock_gate_CLOCKN`` with their tie-lows
``spare_clock_gate_CLOCKN_tielo0``. The names stand in the hand-off netlist and the DEF, so that
you find a group by its place in the layout and its cells by their names.

A group of the top holds one ``nand2``, ``nor2``, ``mux2``, ``xor2``, ``buf_2``, delay cell (``dlygate4sd3``) and
diode (``antennanp``), one flop of each clock that it serves, and its tie cells. These are the kinds that the
lane mask of release 1.4 took from the spares: 14 multiplexers, 14 buffers, 7 ``nand2``, 7 ``nor2``, 2 ``xor2``
and the tie-highs of two groups, and no inverter, ``a21oi`` or ``o21ai`` (run ``release-1.4``). The top keeps the
spare clock gates of release 1.3. The tile is as released and its groups keep every kind.

- An inversion takes a ``nand2`` or ``nor2`` with both inputs joined, and an and-or term takes two two-input
  gates, since the top's groups have no inverter or and-or cell.
- A spare flop is clocked behind a spare clock gate whose enable is tied low, so the sign-off timing sees it
  clocked and no clock edge reaches it. Turn a gate on by moving its ``GATE`` pin from its tie-low net to a
  group's ``spare_gNN_tiehi0``. Every flop behind that gate is then clocked, with its ``D`` still tied low
  until you connect it.
- A gate that is turned on clocks its own planned tree and every flop on it. Stop each leaf buffer of that tree
  that serves no flop of the change, by moving its input to a tie-low, and move the clock pins of the unused
  flops on the leaves that stay to a tie-low too, so that the change adds only the clock power of the flops it
  uses. Release 1.4 did both to stay within the power goal. A stopped leaf or an unclocked flop can be clocked
  again only by moving its pin back.
- At the top every spare clock gate stands at the nearest branch of its clock and hangs on it, placed after the
  tree is built, up to 314 um from the flops that it serves. The wire from the gate to its planned tree is then
  behind the gate and toggles only once a change turns the gate on, and a spare flop's clock arrives later than
  at the registers around it by that wire and the gate's tree. The hold of paths into and out of spare flops is
  not that of the 1.3 rehearsal (run ``eco-02-rehearsal`` times them on this base). Time the change's paths on the changed layout, and put the group's delay cell in front
  of a spare flop whose input is short for hold.
- Spare flops are reset by their region's reset tree already: ``rst_n`` in the tile, the compute reset for
  ``clk`` flops and ``hresetn`` for ``hclk`` flops at the top.
- Cut an input loose from its tie cell before you connect it. A tie cell drives at most eight inputs.
- Put the group's diode on a net that the change lengthens beyond the antenna rules, since a metal-only change
  cannot add a cell.
- The spare flops are off the scan chains, so new state added by a change is not scanned.

The release record gives the count, pitch, area, leakage and clock power of the spares at each level, with a
picture of each level with the groups marked.

Metal-only changes
------------------

``make eco-gds`` reconnects spares on a copy of the signed-off top and writes a new GDS, keeping every base
layer. It reads the routed and signed-off database of the release (``ECO_BASE_BUILD``, by default the top's build
folder) and a change list (``ECO_CHANGES``), and writes to a folder of its own (``ECO_BUILD``). Constraints that a
change adds are read after the base's (``ECO_SDC``). The stage (``flow/common/metal_eco.tcl``) takes out the metal
fill, applies the list, takes up the wires of every net that lost or gained a pin, routes those again, and stops
if any cell was added, removed, moved or resized, if the router leaves a violation, or if a net breaks the
antenna rules. The metal fill is then computed again from the new wires, and the GDS is streamed with the base's
Activ and GatPoly fill copied unchanged.

A change list holds one change a line::

    # a new net, then pins moved onto it
    net eco_bit
    disconnect spare_g03_hclk_flop0 D
    connect spare_g03_hclk_flop0 D eco_bit
    # a spare flop takes the name of the register it becomes
    rename spare_g03_hclk_flop0 u_control.u_ahb_slave.eco_bit_q$_DFF_PN0_

Write the change as gates rather than as pins. ``scripts/eco_map.py`` reads a gate list (``flow/eco/*.gates``)
and the base's DEF, and writes the change list and a table of the cells used, their places and the spares left
in each part of the die. A gate list holds one action a line:

.. list-table::
   :header-rows: 1

   * - Action
     - Effect
   * - ``gate ROLE KIND near=PLACE PIN=SIGNAL ...``
     - takes the nearest free spare of the kind (``clock=GATE`` for a flop behind that gate, ``name=`` for the
       register it becomes) and connects its pins
   * - ``rewire CELL/PIN SIGNAL``
     - moves an input of an existing cell onto another signal
   * - ``enable GATE``
     - moves a spare clock gate's enable onto the nearest group's tie-high
   * - ``unclock NET``
     - moves the clock pin of every spare flop on that net that the change does not use to a tie-low
   * - ``stop BUFFER``
     - moves the input of a clock tree buffer that serves no flop of the change to a tie-low
   * - ``move_clock NET TO_NET``
     - moves the change's flops on one net of a tree to another net of the same tree

``make eco-map-check`` holds the committed change list and table to the generator's output from the base's DEF,
so that a rebuilt base that differs stops the change, and shows that a changed gate list is caught. A spare flop
that becomes a register is renamed to that register's name in the changed RTL's synthesis, so that the
equivalence proofs pair them. The geometry of a renamed cell does not change.

``make eco-signoff`` judges the changed top with the part's ECO configuration (``signoff/tarpon_sf.eco.toml``,
or ``signoff/tarpon_sf_sp.eco.toml`` with ``PART=sp``) and runs sign-off's ``frozen``, ``structure``,
``crossings``, ``constrained``, ``electrical``, ``slack``, ``drc`` and ``lvs`` checks. The configuration is the
base's except for the changed layout's files, a ``frozen`` table, which holds the cells, pins, outline and base
layers to the signed-off database, the bus bit that the change reads, which leaves the list of unread inputs,
and a ``[[crossing]]`` entry for the change's new ``hclk`` flop. That entry names the spare flop that the change
list maps ``bit_flop`` onto, so it differs between the parts and must follow a regenerated change list. The
clock-level ``set_max_delay`` from ``hclk`` to ``clk`` already bounds the new path, so the change adds no
constraints. ``make eco-crossing-bad`` runs the ``crossings`` check on a copy of the configuration without that
entry, which must fail with the change's crossing as the only unlisted one. It reads the base's synthesis and writes no hand-off views, because the rehearsed change
adds state that nothing reads. A change that alters the function also needs its changed RTL and bench, their
synthesis, its crossings and constraints, a whole sign-off and hand-off views of its own, as release 1.4 had.

``make eco-rehearsal`` rehearses the stage on the signed-off top with release 1.3's control-bit change. Its gate
list is ``flow/eco/control_bit.gates``, from which ``scripts/eco_map.py`` writes ``flow/eco/control_bit.changes``.
The change adds an ``hclk`` register bit from ``ahb_hwdata[16]``, through a spare buffer and the group's delay
cell, and a two-flop synchronizer into ``clk`` whose last stage nothing reads, so the function stays as it is.
The first rehearsal, on release 1.3, is run ``eco-01-rehearsal``.

With ``PART=sp`` the rehearsal runs on the Tarpon-SF-SP top from its own gate list,
``flow/eco/control_bit_sp.gates``. The derivative's spare clock gate ``clk2`` stands about 1.1 mm from the bus
slave, so its synchronizer takes the second leaf of ``clk1``, which serves the bit flop's own group, and stops the
other two leaves of that gate. Its base is compared with ``views/base/tarpon_sf_sp.base.txt`` before and after
the change.

.. code-block:: text

   make eco-rehearsal        # every step below, in this order
   make eco-map-check        # the committed change list and table against the generator's output
   make eco-power-connect    # power at the workload of the connected netlist, before routing
   make eco-signoff          # the routed change: frozen, structure, crossings, constrained, electrical, slack, drc, lvs
   make eco-crossing-bad     # the crossings check on a copy without the change's entry, which must fail
   make eco-check            # the changed GDS against the base-layer digests
   make eco-masks            # the GDS layers, and so the masks, that the change touched
   make eco-paths            # the change's paths on the filled changed top
   make eco-scan-check       # the scan checks with the change's table of used and unclocked flops
   make eco-picture          # a picture of the change's cells and nets

Base layers
~~~~~~~~~~~

A metal-only change may alter Metal1 and the layers above it only. ``views/base/`` holds a digest of every other
GDS layer and datatype of each level's signed-off GDS, generated by ``make base-digest``
(``scripts/base_layers.py``): for each layer its shape count, merged area, a hash of the merged polygons and a
hash for each part of an 8 x 4 grid over the die, and the layers that are absent. Cont counts as a base layer,
because its mask is made before Metal1 and fixes where each device is contacted. The Activ and GatPoly fill is
included. ``make base-check`` compares the GDS of a build with the digests, and ``make eco-route`` does so for the
base before it changes anything. A difference names the layer and the part of the die.

- ``make base-check-bad`` shows the comparison failing on a copy of the top's GDS with one cell moved by 3 um,
  one Activ fill shape removed and one NWell shape grown.
- A new base takes new digests of the top. The tile, reused as released, keeps its digest, and ``make signoff``
  compares the rebuilt tile with it before the top is built on it (``make tile-base-check``).
- Release 1.3's digests are those of its signed-off GDS, and a rebuild of the release from its commit gave the
  same digests (run ``release-1.3b``), so the base of a later change can be rebuilt and checked.

Open items and weaknesses
-------------------------

- Tarpon-SF-SP is not signed off. The whole sign-off of its layout in a development build ended SIGNOFF OPEN
  with every check passed but the run record (run ``sp-02-routed-repairs``), which waits for a clean build, and
  its power at the workload of 73.745 mW is over the part's target of 72.5 mW. Each stands in
  ``signoff/pending`` with its figure.
- The chip-level antenna deck on the merged GDS is left to the chip. The kit's antenna deck, made stricter so
  that a driver joined only through a higher metal is not counted, found no marker on the block's GDS of
  ``release-1.1`` and ``release-1.2b``, run by hand, nor on the ECO'd top of release 1.4 (``make eco-antenna``,
  run ``release-1.4``).
- The GatPoly and Activ fill is in the GDS only, so extraction does not see it. Its effect is bounded, not
  extracted (Fill and density).
- Mutants of the sign-off draw that survive in release 2.0: tile 18, 21, 91 and 96, top 18, 24 and 31, control 90,
  98 and 100 (the draw of 1.3's survivors renumbered by the lane mask's code), each with its reason in run
  ``mutants-r13``. The lane mask's one mutant of the draw is killed.
- The flow's repairs other than the shift-mode hold stage time the slow and the fast corner in one session, in
  which the fast corner's hold takes the slow delays. The flat timing check times each mode and corner in a
  session of its own, and ``make top-flat-timing-bad`` shows a hold miss that only such a session finds. In
  run ``release-2.0`` a two-corner session read +0.012 ns where the fast corner alone found -0.019 ns, which
  the stage of release 2.0 now repairs (+0.104 ns in run ``release-2.0b``).
- The timing models leave out the path exceptions that name ``-to`` or ``-through``, so they can be tighter
  than the block. The shift models' constraints also leave out the bounds between registers of the two
  clocks, which touch no port but made the model writer drop the ``hclk`` outputs' clock-to-output.
- The hand-off SDC names one reference pin for each clock, found with both corners loaded, whereas the block's
  sign-off lets the helper pick a pin at each corner alone. The pins lie within 1 ps of the mean, but an
  output's slack with the credit of common clock paths depends on the pin by up to 0.16 ns, so the hand-off
  SDC and the sign-off can differ by that much at an output.
- The tile's own model gives its ``rst_n`` as setup and hold arcs, which the top's flat timing does not use.
- The sign-off command's extraction leaves the metal fill out, so its slack is that of the unfilled layout.
  The flow's extraction, which the timing models and the flat timing use, sees it (Fill and density).
- The planned ``clk`` trunk keeps its insertion and skew within 0.024 and 0.049 ns on global routes across the
  four pairings of the release-1.2 and release-1.3 placements and tile views. A pad of the trim is a step of
  about 0.12 ns (run ``top-10-trunk-stability``).
- The top's spare groups are placed for a reach of 110 um and take 3.9% of its other cell area (4.7% in release
  1.3, with three kinds more per group). The flow's timer sees the spare flops as unclocked, since their gates are held
  off, while sign-off's ``constrained`` check finds them on the clock network.
- The top's own registers are clocked every cycle where the RTL loads them every cycle: the histogram pipelines
  and the FIFO counters, about 3 mW of clock-pin power at the workload. Gating them needs new load conditions
  in the RTL. With the lanes idle they make the top's clock the largest part of the 14.0 mW.
- The top's flow reads the tile's abstract without its TopMetal obstructions, because the grid generator cuts
  every strap across a block that has any on the strap's layer. Sign-off reads the whole abstract, and the
  floorplan stops if a strap misses a tile's lane.

The following stays open on parts of release 1.4. The mask's four register flops and eight synchronizer flops
are spares and are not scanned. Four spare ``hclk`` flops that the change left unclocked, and the spares behind
its stopped leaf buffers, can be clocked again only by moving their pins back. The change kept release 1.3's
clock tree, whose ``clk`` skew of 0.481 ns came from the spare clock gates that the tree builder took as sinks
and from the recovery stage's smaller leaves in front of clock gates (run ``top-11-skew-trace``). The record of
run ``release-1.4`` gives the change's other open points.
