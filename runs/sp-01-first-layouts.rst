sp-01-first-layouts: the Tarpon-SF-SP part from RTL to a filled layout
======================================================================

These are the development builds of the derivative with single-port FIFO banks, made with ``make ... PART=sp``
in the development build on the tile of release 2.0, from RTL to the filled GDS, its views and its base-layer
digest. The build that the commit ``Views of the Tarpon-SF-SP layout`` records is the last of them. No clean build
of the part and no release were made.

RTL and its checks
------------------

The FIFO of ``rtl/tarpon_fifo_sp.sv`` passed the locked bench at its first run (16 of 16). ``ci-function-sp``
passed lock, design, bench, coverage (9 of 9) and mutants (2 of 2, 288 s) on the part's own draw. The proof
``fifo_sp_order`` passes in prove mode in 4 to 5 minutes at a depth of 8, and its bad variant, which writes a
waiting entry while its bank is read, ends in a counterexample. The depth parameter that the proof needs leaves
the synthesized FIFO byte for byte as it was. Synthesis gives 19,617 cells and 5,961 registers, macros aside,
against 18,449 cells for Tarpon-SF.

Floorplan and placement
-----------------------

The outline, tiles, histogram memories and grid are those of Tarpon-SF, and the pins are read from its released
abstract: the floorplan's pin section differs from Tarpon-SF's only in FIXED for PLACED. The feed points written
from the derivative's DEF equal those of its configuration. The banks stand in two pairs of rows (Tarpon-SF
specification, section Floorplan of Tarpon-SF-SP), with channels of 43.76 and 39.98 um.

At the Tarpon-SF part's placement density of 0.50 the placer spread the banks' logic over the free rows beside
the banks, and the spares took 177 groups, 13 spare clock gates and 4.42% of the cell area. A density of 0.65
and twenty spare flops a gate gave 151 groups, 9 gates and 3.91%. The built layout has 1,689 spare cells of
24,113 um2, 3.93% of the other cell area (613,367 um2), all within 110 um.

Clock
-----

The first tree spread 0.63 ns at placement. Four causes were found and fixed in turn:

- The single-port banks' read flops sit behind the bank select, which the search for read flops did not pass,
  so the clock report stopped and the banks got no branch of their own. The search now passes
  ``top(read_select_depth)`` levels of logic (4, since synthesis put a buffer ahead of two bits' select), and a
  lane's two banks share one branch with its 64 read flops.
- Lanes 1 and 3 have their logic in the upper pair's channel, 290 um above the north taps. A second row of taps
  there, fed from the risers, brought their registers into one tap's tree.
- The placer pulled 14 of lane 3's read flops toward its tile, behind the bank, 0.397 ns after the bank's clock
  against the limit of 0.3. An inclusive region for the read register crowded the channel (placement WNS
  -1.13 ns, 10,600 crowded places), so the read flops and the cells between the banks' data pins and them are
  moved beside the pins after global placement instead.
- The branch root drove the two banks' clock pins and eight leaves, a fanout of 10 against the kit's 8, which
  the ECO rehearsal's electrical check found (run ``eco-03-both-parts``). The banks now have a driver of their
  own beside the root. Tarpon-SF's branches are unchanged: its top, rebuilt from the floorplan with these
  scripts, equals its committed digest.

Clock report of the filled layout (``make top-clock-check PART=sp``):

.. code-block:: text

   PASS insertion/clk/slow     2.572 ns <= 5.100 ns  latest register or memory clock pin, tiles included
   PASS skew/clk/slow          0.449 ns <= 0.450 ns  2.122 to 2.572 ns, tiles and memories included
   PASS skew/clk/fast          0.182 ns <= 0.450 ns  0.860 to 1.043 ns, tiles and memories included

Hold repair with the fast corner alone
--------------------------------------

The derivative's flow was first built with ``top(hold_fast_alone)`` on, which repairs hold in sessions that load
only the fast corner. Setup then fell from +1.83 ns after the tree to -2.09 ns at global routing and -3.71 ns
routed (lane 3's read address), since a fast-only session cannot see the slow corner's setup. With the
setting off the stages time both corners, as Tarpon-SF's do, and the derivative routes clean. The shift mode's
routed hold is still repaired with the fast corner alone, and the flat timing check times each corner alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - fast alone on
     - both corners
   * - after the tree, before hold repair
     - +1.836 ns
     - +1.836 ns
   * - global route
     - -2.089 ns
     - +0.345 ns
   * - routed
     - -3.708 ns, hold -0.102 ns
     - +0.541 ns, hold +0.083 ns
   * - filled
     - not reached
     - +0.319 ns, hold +0.094 ns

Routing
-------

Global routing had no overflow. Detailed routing ended with 0 violations and 0 nets over the antenna rules,
and the repairs of the routed layout left 0 violations.

Flat timing
-----------

``make top-flat-timing PART=sp``, one corner a session, on the flow's parasitics with fill:

.. code-block:: text

   -- flat timing: func slow_1p08V_125C: WNS 0.319 ns, TNS 0.000 ns (0 ends), worst hold 0.214 ns
   -- flat timing: u_tile0 loop ...timing_q[3] -> ...timing_q[6]: slack 0.955 ns, one cycle, no exception
   -- flat timing: func fast_1p32V_m40C: WNS 3.334 ns, TNS 0.000 ns (0 ends), worst hold 0.094 ns
   -- flat timing: shift slow_1p08V_125C: WNS 3.000 ns, TNS 0.000 ns (0 ends), worst hold 0.214 ns
   -- flat timing: shift fast_1p32V_m40C: WNS 6.147 ns, TNS 0.000 ns (0 ends), worst hold 0.094 ns

The tracker loop has the same +0.955 ns in every tile.

Sign-off of the development build
---------------------------------

A whole run of ``signoff run signoff/tarpon_sf_sp.toml -j 8`` on this layout passed lock, design, bench (16 of
16), coverage, gatesim (24 of 24), equiv, rtl, structure, crossings, rebuilt (5 of 5), size, placement, antenna,
macros, grid, routing, parasitics, corners, slack (48 of 48), power (4 of 4), ir, lvs (12 of 12), sdc,
constrained and exceptions, and failed two checks:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fifo2.g_bank[1].u_bank.u_macro/A_ADDR[1] 0.8261 ns (at most 0.5952)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 202.87 ps (at most 150), u_fifo2.bank_data_q[0][30]$_DFF_PP0_/CLK; 3 of 5961 pins over

The first run on the layout before the last fix stopped in ``equiv``, since the banks' clock driver and its net
had one name. The flow's own repair of the routed layout reports 50 slew and load violations left, against
its own limits. Both failures are open.

Sign-off's power run puts the derivative's top at 34.193 mW (release 2.0's: 35.676 mW), 9.321 mW of it in the
eight banks (13.06 mW in release 2.0's FIFO memories). With the tiles' 4 x 9.785 mW the part is at 73.333 mW,
under the goal of 75.0 mW, 0.83 mW over the target of 72.5 mW and 0.87 mW over the budget's estimate of
72.468 mW. The difference to the budget is not yet traced item by item.

The run ended ``SIGNOFF FAIL tarpon_sf_sp (not signed off): 29 passed; failed: clocks, electrical, record``, drc
with density among the passed checks. ``record`` fails because ``runs/signoff.csv`` has no row for the part yet.
The stricter antenna deck on this GDS found 0 markers in 31 categories in 909 s.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck (``make eco-antenna``) on the GDS of release 2.0's clean build
(``release-2.0b``) found 0 markers in 31 categories in 873 s.

What is open
------------

- Sign-off of the part fails electrical and clocks, and no clean build of the three levels exists, so
  release 2.1 is not made and ``v2.1`` is not tagged.
- Power is 73.333 mW at the workload, over the target of 72.5 mW (one attempt).
- Hold repair with the fast corner alone in the repair stages, which finding L1 asks of the derivative, is off.
- The skew of 0.449 ns has 1 ps of margin to the target of 0.45 ns.
- The view check, the worst paths and the scan shift of the derivative, and the stricter antenna deck on its
  GDS, were not recorded here.
