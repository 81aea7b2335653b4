top-09: a planned clock distribution at the top
===============================================

Up to ``release-1.1`` the tree builder built the whole ``clk`` tree from the southwest pin, with ``-max_skew
0.20`` and ``sg13g2_buf_2`` to ``sg13g2_buf_16``, and it came out with 981 buffers in 9 to 17 levels. The tiles are hard blocks whose
timing views carry their own insertion (slow view ``max_clock_tree_path`` 0.945 to 1.358 ns), so the tree
builder met them by delaying every other sink, and run ``top-08-clock-insertion`` found that the insertion
moved by 0.33 to 0.54 ns with small changes of placement or tile views. The clock is now distributed by a
trunk laid out in the clock tree stage, with the tree builder used only below the trunk's taps.

Distribution
------------

The trunk (``flow/top/clock_trunk.tcl``) is a chain of ``sg13g2_buf_16``, at most 800 um apart, on a
non-default rule of double width and spacing. It runs from a root buffer 20 um from the ``clk`` pin up to the
spine in the middle of the south band, along it to the channel between ``u_tile1`` and ``u_tile2``, and from
there to the two outer channels. From each outer channel it branches along the spine to the two tile columns
beside it and up the channel to the middle of the FIFO band, then along the band to the same two columns. The
router laid it on Metal4 and Metal5 alone, apart from the pin access. It holds 26 buffers and ends in 12 taps:

.. list-table::
   :header-rows: 1

   * - Tap, one for each column
     - Sinks
   * - south tap (``clk_tap_south0`` to ``3``)
     - the histogram row, logic band and segment path of the south band with the histogram SRAM branches,
       and the west strip (column 0) or the east strip (column 3)
   * - north tap (``clk_tap_north0`` to ``3``)
     - feed strip, FIFO band and north strip, with the FIFO SRAM branches
   * - tile driver (``clk_tap_tile0`` to ``3``)
     - the tile's clock pin, from a ``sg13g2_buf_8`` just below its keep-out

Behind each of the 100 clock gates the flow now plans a tree of its own: one ``sg13g2_buf_8`` for every group
of at most eight registers and one behind the gate. The tree builder then runs on the eight top taps and on
``hclk`` alone (``-clk_nets``), and balances each tap through the gated trees below it. Each SRAM keeps its own
branch, in which a root buffer drives both clock pins and the leaf buffers of its read-data flops, so the SRAM
leads them by one buffer.

The taps are then trimmed on global routes at the slow corner. Each top tap's span of arrival at its
registers and SRAM pins is compared with each tile's registers, which are the arrival at the tile's pin plus
the middle of the view's minimum and maximum clock tree path at the pin's slew. Every group but the latest gets
pads of ``sg13g2_buf_2`` (about 0.12 ns each) in front of its tap driver, in two rounds. On the ``release-1.1``
placement and views the tiles were the latest group (2.092 ns), and the top taps took 16 pads in all. The tile
branch thereby leaves the trunk ahead of the top's registers by the tile's own insertion, and since both sides
of that difference are buffers, it holds at every corner. Placement estimates give every clock wire the values
of the lower layers, which made the risers look about 0.15 ns slower than they route, so the trim reads global
routes.

``hclk`` reaches 632 registers in the west strip and no block, and its tree builder result was already flat
(38 ps of skew, 6 levels), so it gets no trunk.

Results
-------

Both columns start from the placement and tile views of ``release-1.1``. Insertion and skew come from the clock
report (``make top-clock-check``) of the filled top on extracted wires, with the tiles' registers and the SRAM
pins included. Clock power is that of the ``clk`` and ``hclk`` tree cells and clock gates, from OpenSTA at the
typical corner on global-route estimates of each layout, with the sign-off activity of the workload run. The
sign-off activity names the old tree's buffers, so in both sessions every tree cell was given the activity of
its source, the pin or the clock gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - planned trunk
   * - ``clk`` levels, pin to register
     - 9 to 17
     - 7 to 15
   * - ``clk`` buffers, SRAM branches included
     - 1,041 (43 ``buf_16``, 600 ``buf_8``, 318 ``buf_4``, 80 ``buf_2``)
     - 943 (22 ``buf_16``, 684 ``buf_8``, 140 ``buf_4``, 97 ``buf_2``)
   * - ``hclk`` buffers, levels
     - 111, 6 to 7
     - 99, 5 to 6
   * - routed clock wire, ``clk`` and ``hclk``
     - 214,535 and 20,066 um
     - 208,534 and 19,250 um (trunk 9,203 um)
   * - clock power, typical, global-route estimates
     - 7.32 mW
     - 6.36 mW
   * - ``clk`` insertion, slow
     - 2.848 ns
     - 2.327 ns
   * - ``clk`` skew, slow (earliest to latest)
     - 0.371 ns (2.477 to 2.848 ns)
     - 0.350 ns (1.977 to 2.327 ns)
   * - ``clk`` insertion and skew, typical
     - 1.767 and 0.228 ns
     - 1.446 and 0.227 ns
   * - ``clk`` insertion and skew, fast
     - 1.155 and 0.145 ns
     - 0.948 and 0.151 ns
   * - tiles' registers, slow
     - 2.572 to 2.760 ns
     - 2.061 to 2.166 ns
   * - SRAM clock ahead of its read-data flops, slow
     - 0.134 to 0.242 ns
     - 0.188 to 0.233 ns
   * - worst port register from the clock's mean, slow (bar 0.5 ns)
     - 0.111 ns
     - 0.099 ns
   * - ``hclk`` insertion and skew, slow
     - 1.127 and 0.039 ns
     - 1.182 and 0.033 ns
   * - largest clock slew at a register, typical, extracted with fill (sign-off's bar 150 ps)
     - 65 ps
     - 114 ps

On the extracted parasitics with fill, the same power session gives 7.44 mW before and 6.50 mW after. The
gated trees take 620 of the ``sg13g2_buf_8``, the trunk 22 ``sg13g2_buf_16`` and 4 ``sg13g2_buf_8``, and the
trim 16 pads.

Flat timing
-----------

``make top-flat-timing`` on the filled top, with each tile's netlist and parasitics, slow corner for setup and
recovery, fast corner for hold and removal:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - planned trunk
   * - functional setup
     - +0.696 ns
     - +0.983 ns
   * - functional hold
     - +0.084 ns
     - +0.087 ns
   * - shift setup and hold
     - +3.923 and +0.084 ns
     - +3.855 and +0.087 ns
   * - compute reset, recovery (worst level) and removal
     - +3.772 and +0.176 ns
     - +3.618 and +0.175 ns
   * - fabric reset, recovery and removal
     - +5.832 and +0.287 ns
     - +5.814 and +0.295 ns
   * - ``scan_en`` setup and hold, shift
     - +24.78 and +0.290 ns
     - +24.83 and +0.295 ns
   * - tracker loop, every tile
     - +1.041 ns
     - +1.041 ns

Both modes passed::

   func fast_1p32V_m40C: WNS 3.142 ns, TNS 0.000 ns (0 ends), worst hold 0.087 ns, hold TNS 0.000 ns (0 ends)
   compute reset (recovery/removal) top: 4890 ends, insertion 2.503 ns, ..., hold fast_1p32V_m40C 0.175 ns
   clock arrival slow_1p08V_125C top: 5041 registers, 1.976 to 2.327 ns
   shift fast_1p32V_m40C: WNS 6.479 ns, TNS 0.000 ns (0 ends), worst hold 0.087 ns, hold TNS 0.000 ns (0 ends)

Stability
---------

The clock tree script of this run was run in scratch folders on the four pairings of ``top-08`` (placement
and tile views of the ``release-1.0`` and ``release-1.1`` builds), and each result was read with the clock
report, once on placement estimates and once on global-route estimates.

.. list-table::
   :header-rows: 1

   * - Placement
     - Tile views
     - Insertion and skew, placement estimates
     - Insertion and skew, global routes
   * - ``release-1.0``
     - ``release-1.0``
     - 2.581 and 0.425 ns
     - 2.208 and 0.346 ns
   * - ``release-1.0``
     - ``release-1.1``
     - 2.681 and 0.430 ns
     - 2.297 and 0.340 ns
   * - ``release-1.1``
     - ``release-1.0``
     - 2.554 and 0.374 ns
     - 2.287 and 0.360 ns
   * - ``release-1.1``
     - ``release-1.1``
     - 2.585 and 0.405 ns
     - 2.294 and 0.374 ns

On global routes, which the trim reads, the insertion stays within 0.089 ns and the skew within 0.034 ns over
the four pairings, against 0.33 to 0.54 ns for the old tree. Part of the spread is real, because the ``release-1.1``
views add about 55 ps to the tiles, and where the tiles are the latest group the whole domain follows them. On
placement estimates the insertion spreads over 0.127 ns, more than the 0.1 ns aimed at, since a pad is a
step of about 0.13 ns and those estimates misjudge the risers.

What failed or was not checked
------------------------------

- Given the gated nets, the tree builder padded every gated tree to the latency of the largest (917
  buffers), and a second call over the taps then resized nearly all of them to ``sg13g2_buf_16``. Left out,
  the gated nets stayed bare and the skew reached 1.8 ns. The flow now plans those trees itself.
- The first trim read placement estimates. On global routes the north taps then came out 0.15 to 0.2 ns early
  and the skew was 0.56 ns, so the trim now reads global routes.
- With ``sg13g2_buf_4`` as the gated leaf, seven FIFO feed and buffer registers had up to 167 ps of clock
  slew at the typical corner. The leaf is now ``sg13g2_buf_8``, and the largest slew is 114 ps, closer to
  sign-off's 150 ps than the old tree's 65 ps.
- The repair stage of the routed layout stopped on two intermediate trees with DPL-0033, because decap cells
  stood in the rows under the hard placement blockages along the tiles' pin edges (y 438.48 and 994.14 um),
  and only the legalizing of a hold repair moved them out. Those layouts had no hold to repair, and they
  passed with ``ECO_HOLD_MARGIN`` raised to 0.06 and 0.065 ns. The decap stage now leaves hard blockages free
  (commit c07135a).
- The global routing stage still routes clock nets on Metal2 to Metal5. The trunk came out on Metal4 and
  Metal5, but nothing holds it there.
- No sign-off run was made. Clock power comes from the project's own OpenSTA sessions, not from sign-off's
  power run, and the clock slew check of sign-off was not run.
- The layouts were built from the ``release-1.1`` placement in scratch folders. A clean build from synthesis
  was not made, and the new clock keys in ``flow/top/settings.tcl`` make the floorplan and placement stages
  run again.
- The levels still reach 15, because the trunk alone holds up to eight buffers and a tap up to three pads.

The tree that ships
-------------------

The script above was then run on the release-1.2 inputs: the gated RTL, the recovered tile and its views, and
the top's recovery stage after global routing. Sign-off's electrical check of that layout failed on fanout at
three taps (``clk_tap_south3`` drove 27 loads, ``clk_tap_south1`` 15 and ``clk_tap_south0`` 10, against the
kit's 8). The tree builder, given the tap nets, leaves the clock gates on them beside its own first level. The
clock tree stage now splits a tap with more than eight loads into groups of eight behind ``sg13g2_buf_8``
before the trim, which weighs the tap with its new level (commit a8fef4e). Sign-off's power, parasitics,
electrical, slack and clocks groups then passed on that layout. The clock report and the flat timing of the
clean build of the release (run ``release-1.2``):

.. code-block:: text

   -- clock report: slow_1p08V_125C, top registers 2.130 to 2.381 ns (mean 2.268), memory pins 1.975 to 2.091 ns
   -- clock report: slow_1p08V_125C, u_tile0/clk at 1.207 ns (slew 0.041), its registers 2.034 to 2.162 ns
   PASS insertion/clk/slow        2.381 ns <= 5.100 ns
   PASS skew/clk/slow             0.406 ns <= 0.700 ns  1.975 to 2.381 ns, tiles and memories included
   PASS insertion/hclk/slow       1.324 ns <= 5.100 ns  own tree
   PASS skew/hclk/slow            0.107 ns <= 0.700 ns  632 registers
   -- flat timing: func fast_1p32V_m40C: WNS 3.146 ns, ..., worst hold 0.081 ns
   -- flat timing: shift fast_1p32V_m40C: WNS 6.410 ns, ..., worst hold 0.081 ns
   -- flat timing: compute reset (recovery/removal) top: 4890 ends, insertion 2.657 ns, ..., hold fast_1p32V_m40C 0.154 ns
   -- flat timing: fabric reset (recovery/removal) top: 396 ends, insertion 0.918 ns, ..., hold fast_1p32V_m40C 0.288 ns

The ``hclk`` tree now holds the planned trees of the eight new gates (the staging registers and the
histogram commands), so its skew rose from 0.039 to 0.107 ns and its insertion to 1.324 ns. Sign-off's
``clock_power_mw`` of the top fell from 7.07 to 5.32 mW, of which the recovery stage's smaller leaves are a part.

Stability of the script that ships
----------------------------------

The committed clock tree script, with the tap split, was run again on the four pairings in scratch folders,
in the same way as above. The global-route parasitics that the clock report reads were written by a scratch
script that routes the clock tree stage's database globally and writes its SPEF; it is not committed.

.. list-table::
   :header-rows: 1

   * - Placement
     - Tile views
     - Insertion and skew, placement estimates
     - Insertion and skew, global routes
   * - ``release-1.0``
     - ``release-1.0``
     - 2.581 and 0.425 ns
     - 2.211 and 0.380 ns
   * - ``release-1.0``
     - ``release-1.1``
     - 2.612 and 0.409 ns
     - 2.233 and 0.367 ns
   * - ``release-1.1``
     - ``release-1.0``
     - 2.554 and 0.371 ns
     - 2.227 and 0.321 ns
   * - ``release-1.1``
     - ``release-1.1``
     - 2.585 and 0.402 ns
     - 2.323 and 0.436 ns

On placement estimates the insertion stays within 0.058 ns and the skew within 0.054 ns. On global routes
the spread is 0.112 ns of insertion and 0.115 ns of skew, just over the 0.1 ns aimed at. The last pairing
took one pad more on one tap, and a pad is a step of about 0.12 ns, which sets how closely the trim can land.
A trial with ``sg13g2_buf_1`` pads of about 0.08 ns brought the global-route spread to 0.073 and 0.090 ns,
but the placement-estimate insertion then spread over 0.112 ns, and the insertion rose by about 0.15 ns and
the skew to 0.375 to 0.465 ns, so it was not taken. Against the old tree's 0.33 to 0.54 ns, the insertion is
now stable to about one pad. The global-route target of 0.1 ns is missed by 12 and 15 ps and stays open.

