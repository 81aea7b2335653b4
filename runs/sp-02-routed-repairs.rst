sp-02-routed-repairs: the derivative's clock slew, address slew and power
=========================================================================

The whole sign-off of run ``sp-01-first-layouts`` failed the derivative on two checks, each at a handful of
pins in lane 2. This run traced both to the full bank channels, mended the address slew on the routed layout
and, after eight repairs that failed, the clock slew at the planning of the gated trees, and it traced the power
at the workload against the Tarpon-SF-SP power budget. All builds here are development builds on the tile of release 2.0, at ``THREADS=8``
(the top's steps run at four threads). The first rebuild of the ``sp-01-first-layouts`` layout on a new machine
gave its figures again to the last digit (routed setup +0.541 ns, hold +0.083 ns, sign-off power of the top
34.193 mW).

Cause
-----

A lane's channel between its two banks holds its two 64-bit bank registers, the 64-bit read register with its
select, the input buffers and the address logic, and its rows end full. At a placement density of 0.65 the
placer put what did not fit beyond the ends of the channel and, in lane 2, over the back of bank 1 into the free
rows between the pairs. No vertical layer that the router may use crosses a bank (its obstructions reach Metal4
and the signals stop at Metal5, which runs east to west), so a wire from the channel to those rows runs round
the bank, some 400 um more than its span.

- ``clocks``: three bits of lane 2's bank registers (``bank_data_q[0][30]``, ``[1][30]`` and ``[1][31]``) stood
  at about (1906, 1340) um, 170 um above their gated leaves in the channel and behind bank 1. The flow read
  0.182 to 0.197 ns at the slow corner at their clock pins and sign-off 202.87 ps at the typical corner, against
  150 ps.
- ``electrical``: the routed repair buffered ``A_ADDR[1]`` of lane 2's bank 1 from below bank 0 (a ``buf_2`` at
  1692, 1015 um), since the channel had no room, and the wire round the bank (0.173 pF) gave 0.77 ns at the flow's
  slow corner and 0.826 ns in sign-off, against the memory's 0.595 ns. The repair had judged the buffer on its
  estimate and did not look again after routing.

Attempts
--------

The address slew was mended at the first try. The clock slew was not. Each attempt below was built in the
development build, from the stage that it changes, and judged on the flow's reports, the project's clock report
and, where it got that far, ``signoff run --only electrical,clocks,slack`` in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Kept
   * - the routed repair of slew and load in up to four rounds, each on a new extraction
     - lane 2's ``A_ADDR[1]`` buffer is repaired again after routing (3, 1, then 0 violations left); no slew or
       load violation in the flow, and sign-off's electrical check passed on the layouts that had it
     - yes
   * - each clock leaf whose register pins exceed 0.15 ns at the slow corner one size up, on the routed layout
     - the larger leaf found no room in the channel and was legalized below bank 0, 160 um away: its pins went
       from 0.197 to 0.25 ns, and hold fell from +0.083 to +0.015 ns
     - no
   * - a buffer of its own for every register over 100 um from its gated leaf, when the gated trees are planned
     - 123 registers moved under buffers, the tree builder padded every gated tree to the deepest one, and the
       ``clk`` latency at the slow corner spread from 1.42 to 2.89 ns (1.36 to 2.46 before); routed setup
       -0.734 ns before the repair, and register clock pins up to 0.35 ns
     - no
   * - a band at 20% density over 60 um behind each bank that faces the other pair, at the floorplan; then
       at 10% over 130 um behind the lower pair's upper banks alone
     - the registers stayed in their channels, but drivers of bank pins (``A_WEN``, ``A_ADDR``) were pushed out
       of them, and their wires round the banks gave slews of 2.6 ns at global routing; setup fell to -0.40 and
       -2.39 ns there, and to -6.6 ns after the power recovery; both stopped
     - no
   * - on the routed layout, a ``buf_4`` beside the clock pins over 0.175 ns and over 100 um from their leaf,
       fed from the leaf, with the decap cells round the spot cleared and the buffer taken out again if
       legalized over 20 um away
     - sign-off's clock check passed (worst 134.55 ps, against the part's target of 130 ps) and so did
       electrical, but hold was +0.001 ns, and the clock report's skew over the domain rose from 0.449 to
       0.629 ns (limit 0.45), since the buffered registers became the latest of the domain at 2.751 ns. With
       0.10 ns of hold uncertainty at those registers in the repair, sign-off found hold at -0.026 ns and a data
       slew of 2.512 ns (limit 2.507) at lane 2's ``bank_addr_q[0][0]``
     - no
   * - the same buffer fed from the gate's output, two buffers above the leaf
     - the gate drove the wire round the bank, and the skew over the domain rose to 1.109 ns
     - no
   * - swapping a far pin with a pin of a sibling leaf on its side of the bank
     - two swaps in ``buffer0_data_q`` and ``buffer1_data_q``, none for the three pins, since every sibling leaf
       beyond the bank serves only registers there, and a ninth pin on a leaf breaks the kit's fanout of 8
     - no
   * - planning the gated trees with the bank edges as cuts, so that no leaf serves both sides of a bank, the
       gate driving the added level in place of the root buffer
     - 18 of 130 gated trees split; the hold buffers that the tree stage then added found room only outside the
       channels, and a bank's ``A_DIN`` was 6.95 ns late at global routing; stopped
     - no
   * - after global placement, the 35 cells of lane 2 that stood behind its bank 1 moved to the ends of its
       channel
     - no bank register stands behind bank 1, but the input buffers' registers (``buffer0_data_q``,
       ``buffer1_data_q``), whose leaves stand below bank 0 in the feed strip, rose from 0.17 to 0.195 ns at the
       flow's slow corner, the power recovery took setup to -1.388 ns before routing, and two data slews of
       2.64 ns (limit 2.51) were left after four routed rounds; stopped before sign-off
     - no
   * - the bank-edge cuts again, on both axes (a bank's west and east edges as well), for the FIFOs' gated trees
       alone, with the root buffer kept, so that a split tree is one level deeper
     - 19 gated trees take a second level; no FIFO clock pin stands far from its leaf, the flow's worst register
       clock slew is 0.174 ns (a control register), and sign-off's clock check passes (see below)
     - yes

Why the last attempt holds
--------------------------

Every attempt that moves or adds a cell in or near a lane's channel pushes another cell out of it, because the
channel's rows are full after routing (lane 2: 26,661 um2 of cells on 26,688 um2 of rows, 22,947 um2 after
placement), and whatever is pushed out is wired round a bank. The registers are left where the placer put them,
and each leaf serves only registers on one side of every bank edge, so that no leaf wire runs round or along a
bank. A tree split so takes one more level, and the tree builder pads the other gated trees to it, which the
clock report's skew of 0.444 ns shows to be within its limit. The first form of the cuts, on one axis and with the
gate driving the added level, grouped the registers at both ends of a bank into one leaf and, without the root
buffer, left the tree stage's hold repair with far-flung buffers.

The layout that is kept
-----------------------

The development build with the routed repair's rounds alone gave:

.. code-block:: text

   -- eco: after round 1, 3 slew and load violations
   -- eco: after round 2, 1 slew and load violations
   -- eco: after round 3, 0 slew and load violations
   -- routed: WNS 0.475 ns, TNS 0.000 ns, worst hold 0.083 ns, utilization 140.6%

and ``signoff run signoff/tarpon_sf_sp.toml --only electrical,clocks,slack,power`` on its filled layout:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row tarpon_sf_sp:electrical: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 202.87 ps (at most 150), u_fifo2.bank_data_q[0][30]$_DFF_PP0_/CLK; 3 of 5961 pins over
   figures: power_mw=34.196 period_ns=8.3167 setup_slack_ns=0.47301 hold_slack_ns=0.056861

With the bank-edge cuts as well, the same checks (in a folder of their own, on a copy of the configuration that
reads the experiment's build folder) gave:

.. code-block:: text

   -- tree: _01152__tree reaches 64 pins through 12 buffers in 2 levels, and 0 repeaters
   -- eco: after round 2, 0 slew and load violations
   -- routed: WNS 0.944 ns, TNS 0.000 ns, worst hold 0.064 ns, utilization 140.8%
   -- PASS skew/clk/slow      0.444 ns <= 0.450 ns  2.104 to 2.548 ns, tiles and memories included
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row tarpon_sf_sp:clocks: remove the row
   figures: power_mw=34.606 period_ns=8.3167 setup_slack_ns=1.0024 hold_slack_ns=0.013791

Both pending rows came off the list.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sp-01-first-layouts``
     - repair rounds
     - repair rounds and bank-edge cuts
   * - worst slew at a bank pin, slow corner (sign-off)
     - 0.826 ns, over 0.595
     - 0.439 ns
     - within its limit
   * - clock slew at registers, typical corner (sign-off)
     - 202.87 ps, 3 pins over 150
     - 202.87 ps, 3 pins over 150
     - 110.87 ps (``u_control`` lane 1's ``config_q[24]``)
   * - setup, hold (sign-off)
     - +0.550, +0.057 ns
     - +0.473, +0.057 ns
     - +1.002, +0.014 ns
   * - ``clk`` insertion, skew (clock report, slow)
     - 2.572, 0.449 ns
     - 2.572, 0.449 ns
     - 2.548, 0.444 ns
   * - top's power at the workload (sign-off)
     - 34.193 mW
     - 34.196 mW
     - 34.606 mW (clock tree 6.143, logic 4.366)

The hold slack of +0.014 ns is on ``cand_data[209]`` into lane 3's ``bank_data_q[1][17]`` at the fast corner.
The views in ``views/sp``, the base-layer digest and the control-bit change list were written again from the kept
layout, built in the development build's own folder, where it came out equal to the experiment (routed setup
+0.944 ns, hold +0.064 ns, skew 0.444 ns).

Whole sign-off of the kept layout
---------------------------------

With the tile's own whole run in the same development build (``SIGNOFF PASS tarpon_tile: 29 passed; not
applicable: frozen, macros, rebuilt, levels, faults``), ``signoff run signoff/tarpon_sf_sp.toml -j 8`` on the
kept layout gave:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 2513 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... power_mw=73.745 period_ns=8.3167 setup_slack_ns=1.0024 hold_slack_ns=0.013791 ...
   SIGNOFF OPEN tarpon_sf_sp (not signed off): 31 passed; open: record; not applicable: frozen, faults

The flat timing check (``make top-flat-timing PART=sp``, one mode and corner a session, with the fill) on the same
layout:

.. code-block:: text

   -- flat timing: func slow_1p08V_125C: WNS 0.799 ns, TNS 0.000 ns (0 ends), worst hold 0.165 ns, hold TNS 0.000 ns (0 ends)
   -- flat timing: u_tile0 loop ...timing_q[3]... -> ...timing_q[6]...: slack 0.955 ns, capture edge 8.317 ns, one cycle, no exception
   -- flat timing: func fast_1p32V_m40C: WNS 3.339 ns, TNS 0.000 ns (0 ends), worst hold 0.019 ns, hold TNS 0.000 ns (0 ends)
   -- flat timing: shift slow_1p08V_125C: WNS 2.792 ns, TNS 0.000 ns (0 ends), worst hold 0.165 ns, hold TNS 0.000 ns (0 ends)
   -- flat timing: shift fast_1p32V_m40C: WNS 6.003 ns, TNS 0.000 ns (0 ends), worst hold 0.019 ns, hold TNS 0.000 ns (0 ends)

The tracker loop has the same +0.955 ns in every tile.

Every check of the whole sign-off passed but ``record``, which waits for a run with ``--record``, and which the pending list holds. Both
mutants of the part's draw are caught, so no survivor is listed. The stricter antenna deck on the same GDS (``make
eco-antenna PART=sp ECO_ANTENNA_GDS=build/tarpon_sf_sp/final.gds``) found 0 markers in 31 categories in 1094 s.

Power against the budget
------------------------

Sign-off's power check (``signoff run ... --only power``, in a folder of its own) on the development build of
each top, tiles counted at nothing, gives the tops by kind. Tarpon-SF's rebuild equals release 2.0's layout and
gives its 35.676 mW again.

.. list-table:: Top at the workload, typical corner (mW)
   :header-rows: 1

   * - Kind
     - Tarpon-SF
     - Tarpon-SF-SP (layout of ``sp-01-first-layouts``)
     - Change
     - Change in the budget
   * - memories
     - 16.872
     - 13.097
     - -3.775
     - -3.770
   * - clock tree
     - 5.365
     - 5.896
     - +0.531
     - +0.163
   * - registers
     - 10.207
     - 10.980
     - +0.773
     - +0.868
   * - logic
     - 3.231
     - 4.220
     - +0.989
     - +0.393
   * - leakage
     - 0.074
     - 0.105
     - +0.031
     - 0
   * - top
     - 35.676
     - 34.193
     - -1.483
     - -2.347

The memories and the registers land on the budget. The logic is 0.6 mW over it, and the budget's "rest of the
part, unchanged" is where it goes: the buffers that the repairs put on the nets below cost 3.277 mW in the
derivative against 2.419 mW in Tarpon-SF (each buffer counted with the net that it drives, traced back through
buffers to the net's driver).

.. list-table:: Repair and hold buffers by the net that they carry (mW)
   :header-rows: 1

   * - Net
     - Tarpon-SF
     - Tarpon-SF-SP
   * - ``cand_data`` from the ports
     - 0.956 (241 buffers) and 0.016 of hold
     - 1.485 (530 buffers), 0.068 of length and 0.032 of hold
   * - the tiles' ``seg_data``
     - 0.319
     - 0.364
   * - the read register's outputs (``capture_data_q``)
     - 0.165
     - 0.436
   * - hold buffers behind the write data registers (``input_data_q`` in Tarpon-SF, ``bank_data_q`` in
       Tarpon-SF-SP)
     - 0.157
     - 0.256

Each candidate bit now reaches two bank registers in the channel between its lane's banks, which for lanes 0 and
2 lies about 450 um below the candidate pins, and the repairs buffer those nets twice as often. The clock
tree's 0.37 mW over the budget comes with the second row of north taps, the banks' clock drivers and the bank
registers' gated trees spread over and beyond the channels. Both are costs of the floorplan that the budget
counted as unchanged, so it underestimated the part by 0.87 mW.

What is open
------------

- Power: 73.745 mW at the workload (34.606 mW and the tiles' 4 x 9.785 mW) against the target of 72.5 mW. The
  bank-edge cuts cost 0.41 mW of it. No repair aimed at power was tried here.
- The hold slack of +0.014 ns at the fast corner in sign-off (+0.019 ns in the flat check) has little margin.
- No clean build and no record row of the kept layout, so the part is not signed off.
