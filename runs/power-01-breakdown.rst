power-01: where the 78.9 mW go, and how often each register loads
=================================================================

The top is signed off at 78.90 mW on the workload run (mode func, typical corner 1.20 V, 25 C), and the tile at
10.077 mW. The top's figure counts each of the four tiles at the tile's own figure, so 40.31 mW of it are the
tiles and 38.59 mW are the top's own cells and its twelve SRAMs. A top at 75.0 mW needs 3.90 mW less. This
record splits both figures by unit and by kind, and lists every register group with the fraction of workload
cycles in which it loads, to show what clock gating can still take. All figures are from the layouts, parasitics
and activity of the sign-off run of ``release-1.1b``.

How the figures are made
------------------------

``scripts/power_breakdown.py`` makes every table below. You run it from the repository with the build folder
of a signed-off release and ``SIMULATE`` set to the simulator command of the design checks (see ``tools/``)::

   python3 scripts/power_breakdown.py --build build --out build/power

It runs three steps, which ``--step`` can also run one at a time:

#. An OpenSTA session per level reads the libraries, the final layout, the typical parasitics, the port loads and
   the workload activity, exactly as the sign-off power check does, and writes each instance's power. The
   session then sets the activity of every register's ``D``, ``SCD`` and ``Q`` pins to zero and writes the
   registers' power again. With its data pins still, a register's internal power is its clock-pin part, and the
   difference from the first pass is its data part.
#. Yosys reads the RTL (``read_slang``, ``proc``, ``flatten``, ``opt_dff``) and gives each register its clock
   (a port or a ``tarpon_clock_gate`` output) and its enable, where the RTL holds the register. Every enable and
   every clock gate's enable is named in that netlist, which the simulator runs on the workload bench (test
   ``workload``, seed 1, 8.3167 ns) while a counter adds up the cycles in which each is true.
#. The layout's registers are joined to the RTL registers by name (all 1,878 of the tile and 5,649 of the top
   were joined), grouped by their load condition, and priced with the clock-only pass.

The netlist is not a usable source for the enables. Synthesis folded each hold mux into the next gates, so that
``u_tracker.timing_q[6]``, for one, takes its ``D`` from an ``o21ai`` whose inputs mix the update, the load value
and ``Q``, and no select net is left whose static probability could be read.

A gated group's fraction is its gate's ``GCLK`` toggle rate over the clock's, from the sign-off activity. A
group that the RTL holds takes the simulated count of its enable, over the cycles of its own clock (7,377 of
``clk`` and 4,600 of ``hclk``). The simulated run is the sign-off activity run again, with the same figures
(12,000 candidates, 8,640 segments, 333 histogram reads, 396 AHB transfers, 7,377 cycles). The script checks
that the simulated gate enables agree with the ``GCLK`` rates (the top's 100 gates and ``u_tile0``'s 14, within
5e-5) and that no held
register changes more often than it loads, and it stops on any failure, missing input or unread line.

Combinational cells are given the units of the registers and SRAMs that they feed, shared equally where they
feed several, or the units that feed them where they reach only ports or tiles. The clock tree is every buffer,
inverter and clock gate reached from ``clk`` or ``hclk`` through buffers, with the switching power of the nets
they drive. The reset and scan enable buffer trees have a row of their own, and fill, decap, tie and antenna
cells are the row "other" (decap leakage at the top).

Power by unit
-------------

The rows of each level add up to its signed-off figure (tile 2.7e-8 mW under, top 1.8e-7 mW over, which is
rounding). "Pipeline" is the tile's own registers outside the units (candidate, head and side stages, the
configuration copies, ``valid_q``). Registers are the register cells' internal, switching and leakage power,
the rest their units' other cells.

.. list-table:: Tile (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Other cells
     - Total
   * - lanes
     - 2.880
     - 1.535
     - 4.415
   * - clock tree (``clk``, 14 gates)
     -
     - 1.797
     - 1.797
   * - pipeline
     - 1.135
     - 0.028
     - 1.163
   * - fit
     - 0.757
     - 0.288
     - 1.045
   * - output
     - 0.577
     - 0.042
     - 0.619
   * - best
     - 0.326
     - 0.076
     - 0.402
   * - tracker
     - 0.265
     - 0.054
     - 0.319
   * - history
     - 0.315
     - 0.003
     - 0.318
   * - reset and scan buffers
     -
     - 0.0005
     - 0.0005
   * - total
     -
     -
     - 10.077

.. list-table:: Top (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Other cells
     - Total
   * - tiles (4 x 10.077)
     -
     - 40.309
     - 40.309
   * - FIFO SRAMs (``u_sram_low``, ``u_sram_high``), each FIFO
     -
     - 1.642, 1.633
     - 3.275
   * - clock tree ``clk`` (96 gates)
     -
     - 6.222
     - 6.222
   * - clock tree ``hclk`` (4 gates)
     -
     - 0.843
     - 0.843
   * - control and slave (``u_control``, ``u_reset_sync``)
     - 1.742
     - 0.089
     - 1.831
   * - ``u_fifo0`` to ``u_fifo3``, logic
     - 1.208 to 1.216
     - 0.487 to 0.545
     - 1.697 to 1.754
   * - ``u_seg0`` to ``u_seg3``
     - 0.999
     - 0.559
     - 1.558
   * - ``u_hist0`` to ``u_hist3``, logic
     - 0.921 to 0.940
     - 0.130 to 0.164
     - 1.053 to 1.105
   * - histogram SRAMs (``u_hist0`` to ``u_hist3``)
     -
     - 0.894, 0.979, 0.839, 1.068
     - 3.780
   * - other (decap leakage), reset and scan buffers, and tie cells that no register traces to
     -
     - 0.066
     - 0.066
   * - total
     -
     -
     - 78.899

Each FIFO's row and each SRAM's row is in the script's ``units_top.tsv``. The FIFO SRAMs alone take 13.10 mW,
a sixth of the top.

Power by kind
-------------

Register clock pins are the clock-only pass. Register data is the rest of the registers' internal power and
the switching power of their outputs. Leakage is every cell's.

.. list-table:: (mW)
   :header-rows: 1

   * - Kind
     - Tile
     - Top
   * - tiles
     -
     - 40.309
   * - SRAM
     -
     - 16.879
   * - register clock pins
     - 4.194
     - 9.173
   * - clock tree (buffers, inverters and clock gates with their nets)
     - 1.797
     - 7.065
   * - logic
     - 2.024
     - 3.257
   * - register data
     - 2.060
     - 2.141
   * - leakage
     - 0.003
     - 0.076
   * - total
     - 10.077
     - 78.899

The clock tree figures match the sign-off's ``clock_power_mw`` (1.797 and 7.065 mW with leakage). In the tile
73% of the registers' internal power is clock-pin power, and 3.73 mW of the 4.19 mW is in registers behind gates
that open in 29 to 41% of cycles.

Register groups and load conditions
-----------------------------------

The script writes every group to ``loads_tile.tsv`` and ``loads_top.tsv``, with its unit, clock, flop count,
whether it is gated, the load fraction (and for a gate the simulated check), the data toggles per cycle, its
clock-pin power, its saving, the rule that excludes it and its RTL registers. The saving of a group that the RTL
holds is its clock-pin power times the share of cycles in which it does not load. Synchronizers, the reset
synchronizer, the tracked time ``u_tracker.timing_q`` and the SRAM read-data registers (``capture_data_q``,
``sram_data_q``) are excluded.

.. list-table:: Tile (``u_tile0``, the tile's sign-off activity), by group kind
   :header-rows: 1

   * - Groups
     - Registers
     - Flops
     - Load fraction
     - Clock pins (mW)
     - Saving (mW)
   * - 14 gates (22 groups, split by unit)
     - every pipeline stage, ``u_history``, ``seg_data``, ``hist_bin``
     - 1,788
     - 0.2924 to 0.4069
     - 3.728
     -
   * - hold mux
     - ``u_output.count_q``
     - 7
     - 0.2927
     - 0.036
     - 0.026
   * - hold mux
     - ``u_history.pending_q``
     - 4
     - 0.0027
     - 0.021
     - 0.021
   * - every cycle
     - configuration copies (``window_q``, ``score_limit_q``, ``step_q``, the three shifts), ``valid_q``,
       ``cand_ready``
     - 55
     - 1
     - 0.285
     -
   * - every cycle
     - ``u_output`` and ``u_tracker`` flags
     - 8
     - 1
     - 0.041
     -
   * - excluded
     - ``u_tracker.timing_q`` (tracked time T)
     - 16
     - 0.2927
     - 0.083
     -

.. list-table:: Top, groups the RTL holds, by register (four groups each unless noted)
   :header-rows: 1

   * - Registers
     - Clock
     - Flops
     - Load fraction
     - Clock pins (mW)
     - Saving (mW)
   * - ``u_ahb_slave.t_init_q``, per lane
     - ``hclk``
     - 64
     - 0.0009
     - 0.207
     - 0.207
   * - ``u_ahb_slave.score_limit_q``, per lane
     - ``hclk``
     - 64
     - 0.0009
     - 0.207
     - 0.207
   * - ``u_hist_link.cmd_bin_q``, ``cmd_clear_q``
     - ``clk``
     - 36
     - 0.0069 to 0.0179
     - 0.186
     - 0.184
   * - ``u_hist0`` to ``u_hist3`` ``read_bin_q``
     - ``clk``
     - 32
     - 0.0069 to 0.0179
     - 0.165
     - 0.163
   * - ``u_ahb_slave.window_q``, per lane
     - ``hclk``
     - 40
     - 0.0009
     - 0.129
     - 0.129
   * - ``u_hist_link.command_bin_q``, ``command_clear_q``
     - ``hclk``
     - 36
     - 0.0111 to 0.0287
     - 0.117
     - 0.114
   * - ``u_ahb_slave.step_q``, per lane
     - ``hclk``
     - 32
     - 0.0009
     - 0.104
     - 0.103
   * - ``u_ahb_slave.hist_shift_q``, ``shift_q``, per lane
     - ``hclk``
     - 28
     - 0.0009
     - 0.091
     - 0.090
   * - 35 smaller groups of ``u_control`` and the histograms (``pull_q`` and ``valid_q``, both ``quiet_q``
       and ``request_q``, ``aborted_q``, ``waiting_q``, ``read_wait_q``, ``lane_q`` and ``word_q``,
       ``settle_q``, ``apply_q``, ``clear_q`` and ``load_t_q``)
     - both
     - 67
     - 0.0003 to 0.2037
     - 0.255
     - 0.246
   * - ``u_hist_link.ack_q``, ``u_config_link.recover_q``, ``u_fifo0`` to ``u_fifo3`` ``feed_valid_q``
     - both
     - 12
     - 0.81 to 1
     - 0.054
     - 0.003
   * - all 83 groups
     -
     - 411
     -
     - 1.515
     - 1.447

.. list-table:: Top, the other groups
   :header-rows: 1

   * - Groups
     - Flops
     - Load fraction
     - Clock pins (mW)
   * - 100 gates (FIFO input, feed and buffers, segment paths, histogram flags and responses, configuration
       links)
     - 4,116
     - 0 to 0.4067
     - 2.023
   * - every cycle, histogram pipelines (``in_*``, ``mem_*``, ``add_*``, ``read_*`` stages, ``last_write_q``,
       ``earlier_write_q``), 113 flops each
     - 452
     - 1
     - 2.335
   * - every cycle, FIFO counters and flags, 39 flops each
     - 156
     - 1
     - 0.806
   * - every cycle, the slave's ``hrdata_q`` and state (``hclk``), the links' flags, the segment valid flags
     - 70
     - 1
     - 0.286
   * - excluded, SRAM read data
     - 384
     - 1
     - 1.979
   * - excluded, synchronizers (58) and the reset synchronizer (2)
     - 60
     - 1
     - 0.229

The histogram pipelines load every cycle in the RTL, while their data changes in 6 to 7% of cycles and
``in_valid_q`` is high in 39%. They can be gated only with a new load condition in the RTL, which must be shown
not to change the forwarding of ``last_write_q`` and ``earlier_write_q``. The same holds for the tile's
configuration copies, whose data changes in 0.01% of cycles.

Ceiling
-------

.. list-table:: (mW)
   :header-rows: 1

   * - Row
     - Top
     - Tiles (4 x)
     - Sum
   * - gate the groups the RTL holds (table above)
     - 1.447
     - 0.185
     - 1.632
   * - clock tree below those gates (estimate)
     - 0.519
     - 0.034
     - 0.553
   * - gating saving with the estimate
     -
     -
     - 2.185
   * - needed for 75.0 mW
     -
     -
     - 3.899

The ceiling is under the 3.90 mW that the goal needs, so gating the held registers alone cannot reach 75.0 mW.
The tree row prices each gated flop at its domain's tree power over the domain's registers, times the share of
cycles it would not load. It leaves out the new gates' own power and keeps the upper tree, so it is an estimate,
not a bound. Sizing was not estimated, because no bound on it came out of these runs. The every-cycle registers
of the top and the tiles have 4.27 and 1.55 mW of clock-pin and tree-share power, which only new RTL load
conditions could reach, and the FIFO SRAMs (13.10 mW) are the largest single item.

What was not checked
--------------------

The activity comes from a run without cell delays, so glitch power is left out here as in the sign-off. The
tile's groups use ``u_tile0``'s fractions, which are the tile's sign-off activity. The other three tiles are
counted at the same figure. The split of a register's internal power relies on the library's internal power
tables with ``Q`` still, and was not compared with a transistor-level figure. The unit of a combinational cell
that feeds several units is shared equally, which is a convention. The ceiling assumes that a new gate costs
nothing and that the enables stay as they are in the RTL.
