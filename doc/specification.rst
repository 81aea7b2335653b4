Tarpon-SF specification
=======================

Tarpon-SF finds straight track segments in one superlayer of a drift-tube chamber when the muons arrive at
unknown times, as they do in cosmic and calibration runs. It takes up to four segment candidates a cycle, scores
each candidate against a set of time-zero hypotheses with a least-squares line fit, keeps the best hypothesis and
accepts it against a tracked chamber timing. Accepted candidates leave as 56-bit segments, and the winning offsets
of all scored candidates are collected in one histogram for each lane.

The block is built in IHP SG13G2. The compute clock ``clk`` runs at 120.24 MHz (8.3167 ns), three times the
bunch clock, and the fabric clock ``hclk`` at 75 MHz (13.333 ns), asynchronous to ``clk``. The block is specified
at these two clock frequencies only, because the stretch of the compute reset flag, the handshakes' quiet times
and the lane mask's window are sized for them. Timing is signed off at the slow corner (1.08 V, 125 C) with 5%
on-chip variation, and hold also at the fast corner.

This document is the specification. The reference model in model/ is its executable form and is bit-exact with it.
Ports, registers and the outcome of requests that meet on one resource are in the Tarpon-SF interface
specification.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``tarpon_sf``
     - four tiles, four candidate FIFOs, four histograms, the segment path, the AHB-Lite slave and the
       configuration transfer, reset synchronizers
   * - partition
     - ``tarpon_tile``
     - one lane's scoring pipeline and tracker, hardened once and placed four times (``u_tile0`` west to
       ``u_tile3`` east)

Lane k of ``cand_*`` and ``seg_*`` belongs to tile k. The lanes are independent: nothing in one lane changes
the results of another.

Number formats
--------------

Candidate word
~~~~~~~~~~~~~~

A candidate is one 64-bit word. Hit times are TDC counts of 25/32 ns.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0, 23:12, 35:24, 47:36
     - ``t0`` .. ``t3``
     - hit time of layer 0 to layer 3, unsigned
   * - 51:48
     - ``lat``
     - laterality, bit i for layer i: 1 when the track passes right of the wire, 0 when left
   * - 63:52
     - ``cell``
     - base cell, carried into the segment

Laterality 0000 and 1111 put every hit on one side of its wire. A shift of time zero then moves all four
positions alike, the fit removes it, and every hypothesis gets the same score. Such a candidate carries no
time-zero information and is called barred: it is scored, never accepted, and sends no histogram update. The
sender should not send barred candidates, but they are legal on the port.

Tracked timing
~~~~~~~~~~~~~~

The tracked chamber timing T is an unsigned 16-bit number with 4 fraction bits (12.4, units of 1/16 TDC count),
0 to 4095.9375. Its asynchronous reset value is 0. Its integer part is ``T >> 4``.

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``t0``
     - the winning hypothesis time T0, two's complement, TDC counts
   * - 29:14
     - ``score``
     - the winner's score, unsigned
   * - 41:30
     - ``cell``
     - the candidate's base cell
   * - 45:42
     - ``lat``
     - the candidate's laterality
   * - 48:46
     - ``hyp``
     - the winning hypothesis index h
   * - 55:49
     - ``seq``
     - segment count of the lane modulo 128, 0 for the first segment after T was loaded

The sequence count lets a receiver see a lost segment.

Configuration
~~~~~~~~~~~~~

Each lane has six configuration values. They are written over AHB into staging registers and reach the lane
through a transfer (see Configuration transfer).

.. list-table::
   :header-rows: 1

   * - Name
     - Bits
     - Meaning
     - Default
   * - ``window``
     - 10
     - accept window, TDC counts
     - 64
   * - ``score_limit``
     - 16
     - highest accepted score
     - 4096
   * - ``step``
     - 8
     - hypothesis spacing, TDC counts
     - 16
   * - ``shift``
     - 3
     - tracker averaging shift, 0 to 7
     - 3
   * - ``t_init``
     - 16
     - value loaded into T, 12.4 format
     - 0
   * - ``hist_shift``
     - 4
     - histogram bin width, as a shift of the offset in 1/16 counts, 0 to 15
     - 4

Scoring
-------

The chamber's layers are equally spaced, and the wires of layers 1 and 3 are staggered by half a cell. In units
of drift time the half cell is 493 TDC counts (21 mm at 54.5 um/ns), so the wire offsets are W = (0, 493, 0, 493).

The lane has H = ``HYPOTHESES`` hypotheses, h = 0 to H-1 (H = 8; see Sizing). Hypothesis h has the offset
k(h) = h - floor(H/2), which is -4 to 3 for H = 8. For candidate n of a lane, the hypothesis times are

    T_h = (T_head >> 4) + k(h) * step

where T_head is the tracked timing as it stood after the decision of candidate n - D (see History), a
signed integer.

Positions and residuals
~~~~~~~~~~~~~~~~~~~~~~~

With s_i = +1 when ``lat`` bit i is set and -1 otherwise, the position of hit i under hypothesis h is

    x_i = W_i + s_i * (t_i - T_h)

A least-squares line through four equally spaced points leaves the residual vector P x, where P projects onto the
two vectors orthogonal to the constant and the slope, u = (1, -1, -1, 1) and v = (-1, 3, -3, 1). Since
20 P = 5 u u' + v v' is an integer matrix, the scaled residuals

    R = M x,   M = [[6, -8, -2, 4], [-8, 14, -4, -2], [-2, -4, 14, -8], [4, -2, -8, 6]]

are integers, 20 times the true residuals, and need no division. Each R_i is exact (no intermediate
saturation). Its magnitude is saturated to 8 bits, ``a_i = min(|R_i|, 255)``, and the score is

    score_h = min(a_0^2 + a_1^2 + a_2^2 + a_3^2, 65535)

Because R is linear in T_h, R_i(h) = C_i - k(h) * E_i with C = M (W + s * (t - (T_head >> 4))) shared by all
hypotheses and E = step * (M s), so each lane is shift-and-add logic.

Winner
~~~~~~

The winner is the hypothesis with the lowest score. Ties go to the lowest index h. The winner's time is
T0 = T_h of the winner, which lies between -1020 and 4860 for every allowed H.

Accept and tracker update
~~~~~~~~~~~~~~~~~~~~~~~~~

Let T_live be the value of T just before this candidate's decision, that is, after the decision of candidate
n - 1. The candidate is accepted when all three hold:

- ``lat`` is neither 0000 nor 1111,
- score <= ``score_limit``,
- | 16 * T0 - T_live | <= 16 * ``window``.

On an accept T becomes

    T_new = clamp( floor( (16 * T0 + (T_live << shift) - T_live) / 2^shift ), 0, 65535 )

which equals ``T_live + ((16 * T0 - T_live) >>> shift)`` with an arithmetic (flooring) shift, clamped to 16 bits.
Otherwise T keeps its value. Every candidate, barred ones too, makes exactly one decision.

History
~~~~~~~

D = 12. Candidate n of a lane is scored around T_head = T after the decision of candidate n - 12, counted in the
lane's order of candidates since T was last loaded. For the first 12 candidates after a load, T_head is the
loaded value. The pipeline keeps a short history of T that is pushed at every decision and supplies this value,
so the result depends only on the order of the candidates and the configuration, never on the gaps between
them. At full load the selected entry is the newest.

Loading T
~~~~~~~~~

A configuration transfer that carries the load flag sets T and every history entry to ``t_init``, and sets the
segment count to 0. The transfer that follows every compute reset carries the flag. Software sets the flag with
the ``LOAD_T`` bit of the apply (see the interface specification), for example after writing a new ``t_init``
once the lane has lost the chamber timing.

Histogram bin
~~~~~~~~~~~~~

Every candidate that is not barred sends one histogram update with the bin

    bin = clamp( ((16 * T0 - T_live) >>> hist_shift) + 128, 0, 255 )

where ``>>>`` is an arithmetic shift. Each update adds 1 to that bin's 32-bit count, which saturates at
2^32 - 1.

Tile
----

The tile is a fixed-latency pipeline with no stall. ``cand_ready`` is high whenever the tile is out of reset and
its ``cfg_valid`` input has been high for at least one cycle. A candidate is accepted at a rising edge of ``clk``
at which ``cand_valid`` and ``cand_ready`` are both high. Its ``seg_valid`` (when accepted) and ``hist_valid``
(when not barred) are high exactly L = 12 rising edges later, that is, they are sampled high at the twelfth
edge after the accepting edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - input register, T_head from the history
   * - 1-2
     - positions relative to T_head, shared residual terms C and the lane step terms E
   * - 3
     - hypothesis residuals R_i(h), saturated magnitudes
   * - 4-6
     - squares and their sum, saturated
   * - 7-8
     - lowest score, ties to the lower index
   * - 9
     - window and score check, accept, tracker update
   * - 10-11
     - segment packing, histogram bin, output registers

``seg_data`` and ``hist_bin`` change only when their valid is high, and hold their last value otherwise (0 after
reset). ``cfg_window``, ``cfg_score_limit``, ``cfg_step``, ``cfg_shift`` and ``cfg_hist_shift`` are levels that
the top changes only while the lane is idle. ``cfg_load_t`` is a one-cycle pulse that loads T, the history and the
segment count from ``cfg_t_init`` at that edge. ``cfg_valid`` rises in the same cycle as the pulse that follows a
compute reset, so ``cand_ready`` rises at the edge that loads T and is first sampled high at the next edge.

Tracker loop
~~~~~~~~~~~~

The loop from T through the update back to T is the one-cycle path that sets the clock. The update is computed in
the form ``(16 * T0 + (T << shift) - T) >>> shift``, one carry-save row and one carry-propagate adder, with the
window check made in parallel by carry-save comparison and the accept applied only at the final select. A third
input of that select loads ``cfg_t_init``. T's register drives only the loop and the history, and the accept
drives no clock-gate enable on T.

Top
---

Candidate FIFO
~~~~~~~~~~~~~~

Each lane has a 512-entry FIFO of 64-bit candidates in two 512x32 two-port SRAMs (port A writes, port B reads).
The path is: input register at the north pins, SRAM write, SRAM read (never of an address in the cycle it is
written), a flip-flop at every read-data pin, a two-entry output buffer and a feed register to the tile.
``cand_ready[k]`` is a register. It is high when the compute side is out of reset, the lane is configured and at
least two entries are free. Nothing but the tile's own readiness holds the FIFO's output, so the histogram and the
control logic cost the candidate stream no cycles.

With the lane configured and its FIFO empty, a candidate accepted at the top at edge e is accepted by the tile at
edge e + 6 and its segment is sampled on ``seg_valid[k]`` at edge e + 20. Because the tile takes one candidate
every cycle, a configured lane's FIFO never builds a backlog, and the latency from ``cand_*`` to ``seg_*`` is
exactly 20 cycles for every candidate accepted while the lane is configured.

Segment path
~~~~~~~~~~~~

Each lane's segment passes two registers: one at the tile's south edge and one at the east edge. The tile's
12 cycles and these two make 14 cycles from tile entry to ``seg_data``, within the limit of 15.

Histogram
~~~~~~~~~

Each lane's 256 counts live in one 256x32 two-port SRAM (port A writes, port B reads). An update reads the bin,
registers the read data at the SRAM pins, increments it with saturation and writes it back two cycles after the
read. At full load every cycle carries an update, so three mechanisms keep the histogram off the candidate stream:

- A 256-bit valid vector clears the histogram in one cycle. A bin whose flag is clear reads as zero without an
  SRAM read, and its next update writes 1 and sets the flag.
- Forwarding serves updates and AHB reads alike. The read port never reads a bin that the write port writes on
  the same edge. The SRAM wrapper asserts this in simulation, because the macro has no conflict handling and its
  model does not show the corruption.
- An AHB read takes the read port in a cycle that needs no SRAM read (no update, a forwarded bin or a cleared
  bin). If none comes, it displaces one update and keeps that update's count in a per-bin pending flag, which the
  bin's next update or read adds. A bin whose pending flag is set is never displaced, so a read waits at most 257
  cycles and no count is lost.

The 32-bit saturation cannot be reached in simulation. It is proved on the increment logic and excluded from
coverage with that reason.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Configuration is written into ``hclk`` staging registers, which read back as written. An apply copies them into a
holding register, which no reset clears and which changes only while the lane's transfer is idle, and sends them
to the lane's ``clk`` copy through a four-phase handshake. The ``clk`` copy drives the tile's ``cfg_*`` inputs.
A transfer lands at a cycle that depends on the clock phase, so configuration is applied with the lane idle (no
candidate in the FIFO or the tile), and the ``BUSY`` status bit shows when the transfer has landed. Histogram reads
and clears cross through a second handshake for each lane.

Lane mask
~~~~~~~~~

Each lane has one mask bit, so that a cosmic or calibration run can leave a noisy or dead quarter of the chamber
out without stalling the hit-pairing block or filling that lane's histogram. The bits form the ``MASK`` register
at 0x038 (lane page 0, offset 14), in the ``hclk`` domain. Software writes it at any time, without ``APPLY``, and
reads it back. The register has a clock gate of its own, which passes ``hclk`` only for a write of the mask.

Each bit reaches ``clk`` through a two-flop synchronizer on the compute reset. While the ``clk`` copy of bit k is
set, every candidate taken at lane k's ``cand_*`` inputs is discarded before the lane's FIFO, whose write is
``cand_valid[k]`` gated by the inverted copy, so the candidate reaches neither the tile nor the histogram.
``cand_ready[k]`` keeps its meaning, so a configured lane never holds its input back while masked. Candidates
already in the FIFO or the tile go on to their segments and histogram updates. The other lanes are untouched, and
with every bit at 0 the block behaves cycle for cycle as one without the mask.

A write takes effect within a window. Let t_w be the ``hclk`` edge that ends the write's data phase. A candidate
taken before the data phase begins is treated by the old value. A candidate taken more than N = 4 ``clk`` cycles
after t_w is treated by the new value. A candidate taken in between is either kept or discarded whole. In RTL
simulation the new value applies from the third ``clk`` edge after t_w, and the fourth covers a synchronizer that
resolves late and the two clock trees' insertion delays.

The resets act on the mask as follows:

- ``hresetn`` alone clears ``MASK`` at once, and the ``clk`` copies follow within the window, so every lane is
  unmasked within N cycles of the reset's assertion.
- The compute reset alone clears the ``clk`` copies while it is held and leaves ``MASK`` as written. The copies
  follow ``MASK`` again two ``clk`` edges after the synchronized reset is released. A compute reset leaves every
  lane unconfigured, with ``cand_ready`` low until the next transfer lands, so no candidate is taken in between.

The window and the effect of every reset are the same as in release 1.4, because the register is written at the
same ``hclk`` edge and the synchronizer has the same two stages.

Resets
~~~~~~

``rst_n`` is asynchronous in assertion and passes a reset synchronizer into the ``clk`` domain, which
``test_mode`` bypasses. ``hresetn`` is asserted asynchronously and must be released synchronously to ``hclk``,
as the chip's reset controller does. It resets the AHB logic directly, with recovery and removal timed, so the
slave takes a transfer in the first cycle after release. What each reset does alone is in the interface
specification.

Sizing
------

``HYPOTHESES`` sets the lane count of the tile and so the time-zero range covered (H times ``step``), not the
throughput. It may be 4 to 8 and is chosen after the first synthesis to bring the tile nearest 16,000 cells.
``HYPOTHESES`` is 8, the largest allowed, since the tile stays below 16,000 cells at every value. The figures are
recorded in run ``tile-01-sizing``.

Floorplan
---------

The die is a rectangle about twice as wide as tall. A west strip holds the AHB slave, the control unit and the
clock entry. Four columns follow, one for each lane, at the pitch of a tile plus its channel. Each column holds,
from north to south, the FIFO band, the tile and the south band.

.. code-block:: text

    north: cand lane k pins above column k
    +-------+---------------+---------------+---------------+---------------+
    |       | FIFO high R0  |               |               |               |
    |       | FIFO band 0   | FIFO band 1   | FIFO band 2   | FIFO band 3   |
    | west  | FIFO low MX   |               |               |               |
    | strip +---------------+---------------+---------------+---------------+
    |       | u_tile0       | u_tile1       | u_tile2       | u_tile3       |  east:
    |       |               |               |               |               |  seg pins
    |       +---------------+---------------+---------------+---------------+
    | AHB   | south band: histogram, segment registers, clock spine         |
    | clock | hist SRAM MX  | hist SRAM     | hist SRAM     | hist SRAM     |
    +-------+---------------+---------------+---------------+---------------+
    southwest corner: clk, rst_n; south edge, west end: AHB, hclk, hresetn, scan

Data flows from the north pins down each column to its tile and leaves the tile's south edge for the histogram
and the east-going segment path. The two FIFO SRAMs of a lane face each other across a logic band, so both
read-data buses end in flip-flops in the band. The candidate inputs and the feed to the tile run down a channel
beside the SRAMs. The tiles stand in one row, unrotated, with channels of at most 30 um between them. The
histogram SRAMs face up into the south band.

Sizes
~~~~~

The tile's outline is derived from its synthesized cell area at 58% utilization. The plan's estimate, 16,000
cells at about 20 um2 each with scan, needed about 570,000 um2, or about 730 x 780 um. The tile synthesized to
12,519 cells (193,032 um2, 220,341 um2 with scan flops), so at 58% its core needs about 380,000 um2. The width is
fixed by the column pitch, which the FIFO SRAMs set (685.49 um and a 74 um side channel), less the 30 um channel
between tiles, and the height follows from the area: the tile is 729.60 x 544.32 um. A square tile would have
left channels of about 160 um between the tiles. From release 1.3 the tile's height no longer follows the
synthesized area: it is fixed at this value, and the floorplan stops if the cells with scan flops would fill more
than 60% of the core.

The die's width is the 160 um west strip, four columns at a pitch of 759.36 um and an 80 um east strip. The stack
of FIFO band, tile and south band needs about 1,370 um, and the bands are made taller to give the outline of about
2:1 that the requirements ask for.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit d18547e. From then on an RTL change needs a reason from a report, a review or a
failing test. Release 1.2 changed it once, at commit 97d7951, to clock-gate the register groups that its power
breakdown (run ``power-01``) found clocked while they do not load: the staging registers of each lane, the
histogram links' command copies on both clocks, the histograms' read bin and the tile's pending and segment
counts. Release 2.0 changed it at commit 3b9723c to take the lane mask into the RTL (see Lane mask). That commit
is the RTL freeze now, and the tile's RTL is as before. The outline is unchanged:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die of ``tarpon_sf``
     - 3,252.96
     - 1,629.18
     - 5,299,657
   * - ``tarpon_tile``
     - 729.60
     - 544.32
     - 397,136

Power grid
~~~~~~~~~~

The top's grid runs on TopMetal1 (vertical) and TopMetal2 (horizontal), with Metal5 straps over each SRAM to reach
its Metal4 supply pins. The tile's grid ends at Metal5, with Metal1 rails, Metal4 straps and Metal5 straps as its
pins, onto which the top's TopMetal1 straps drop. The top's TopMetal1 pitch, 47.46 um, is a sixteenth of the
column pitch, so that its straps cross every tile in the same lanes, which the tile keeps free of its own
TopMetal fill. Signals and clocks use Metal1 to Metal5 at both levels. The
static drops of the two levels add, so the 3% per rail is shared out as 1.0% to the tile and 2.0% to the top,
which is 12 mV and 24 mV of the 1.2 V typical supply.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a change made after the base layers can be made in the metal
layers alone. The groups are sized for the changes that a block of this kind receives late:

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Cells it takes
   * - a new control bit
     - top, at the bus slave
     - one ``hclk`` flop on ``hresetn``, a two-flop synchronizer into ``clk`` on the compute reset, the read-back
       mux and about eight gates
   * - a gate on one tile's candidate handshake
     - top, near that lane's FIFO input
     - one or two gates
   * - a change of the accept condition
     - tile, near the tracker
     - about ten gates and two flops
   * - a timing repair
     - any net
     - a delay cell for hold, a buffer for setup

A group holds the cells below. The top's groups hold the kinds that the lane mask took from the spares when
release 1.4 added it in the metal layers, with a delay cell for hold and a diode, and no inverter or and-or
cell, which it did not use. Every input is tied low through the group's own ``sg13g2_tielo`` cells, each driving
at most eight inputs (the kit's fanout limit), so that an input can be cut loose in the metal layers. Outputs are
open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Tile group
     - Top group
     - Use
   * - ``sg13g2_dfrbp_1``
     - 2
     - 1 of each clock the group serves
     - new state, clocked behind a spare clock gate and reset by the region's reset tree
   * - ``sg13g2_inv_1``
     - 2
     - none
     - inversion
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1 each
     - logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - none
     - and-or terms, such as the set and clear of a flag or an enable
   * - ``sg13g2_mux2_1``
     - 1
     - 1
     - a read-back or bypass mux, or a hold of a flop's value
   * - ``sg13g2_xor2_1``
     - 1
     - 1
     - a compare, a parity or a polarity
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - a setup repair or a split of a load
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 1
     - a hold repair
   * - ``sg13g2_antennanp``
     - 2
     - 1
     - a diode for a rerouted net, since a metal-only change cannot add one
   * - ``sg13g2_tiehi``
     - 1
     - 1
     - a high level: the enable of a spare clock gate, or a set input

Each spare flop takes its clock from a spare clock gate (``sg13g2_lgcp_1``) whose enable is tied low, with at
most sixteen flops behind a gate. The top has ten, and its tree builder does not take them as sinks. Once the
top's tree is built, each gate moves with its tie-low to the nearest pin of the nearest branch of its clock and
is hung there, so that the branch carries one more input pin and a short stub, and the wire from the gate to its
own tree toggles only once the gate is on. The gates' clock pins are all that the spares add to a toggling tree,
and the flops behind a gate draw no clock power.

A change turns a gate on by moving its enable to a ``sg13g2_tiehi``. It then stops the gate's leaf buffers and
flops that it does not use, by moving their inputs and clock pins to a tie-low, so that only the flops it uses
draw clock power. The flops' resets are on the reset trees: the tile's ``rst_n``, at the top the compute reset
behind its bypass for ``clk`` flops and ``hresetn`` for ``hclk`` flops. Every group therefore has its clock and
reset wired already, and a change needs no free load on a tree.

The groups are inserted after global placement and after the scan chains are stitched, by a scripted stage of
each level's placement. Their flops are plain flops, off the chains, and the project's scan checks know them
by their names (``spare_*``). The stage puts the groups where every logic cell has one within reach: 100 um in
the tile, and 110 um at the top, whose logic lies thinly along its bands. Spares serve later changes, not the
function, so no size target counts them.

Clocking
--------

``clk`` enters at the southwest corner. A balanced trunk carries it east along the south band to a tree over the
four columns, with a branch to each tile's clock pin at the middle of its south edge, to the histogram band, to
the east-edge registers and up the side channels to each FIFO band and its SRAM clock pins. The insertion delay
is at most 5.1 ns to any flip-flop or SRAM clock pin, and the skew at most 0.7 ns over the whole domain, tiles
included. The top's tree is balanced against the tile's own insertion delay, which the tile's timing views give.

The 0.7 ns of skew is larger than the FIFO's read margin (below), so each SRAM clock pin and its read-data
flip-flops hang on the same last buffers, with the SRAM 0 to 0.3 ns earlier than its flip-flops.

Budgets
~~~~~~~

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock in every mode, and derates are 5% early
and late. A ``clk`` path therefore has 8.3167 - 0.25 = 8.07 ns, less 5% on its cells and wires.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Design
   * - tracker loop
     - 8.07 ns less 5%
     - one carry-save row and one adder, window check in parallel, accept as the final select
   * - FIFO read data
     - about 0.5 ns after the SRAM's 7.21 ns (slow corner, derate, slow clock edge, full load)
     - flip-flop at the pin, SRAM clock 0 to 0.3 ns early
   * - candidate input
     - 8.07 - 3.3 = 4.77 ns inside the block
     - input register near the north pins
   * - segment output
     - 8.07 - 4.2 = 3.87 ns inside the block
     - register at the east edge
   * - segment crossing of the die
     - about 2.7 mm for tile 0
     - one full cycle with repeaters, between the south-edge and east-edge registers
   * - tile ports
     - 2.5 ns outside the tile, in and out
     - each tile port meets a top register at the tile's edge
   * - latency
     - 15 cycles from tile entry to ``seg_data``
     - tile 12, segment path 2
   * - clock insertion, skew
     - 5.1 ns, 0.7 ns
     - trunk and tree
   * - IR drop per rail
     - tile 1.0%, top 2.0%
     - grids above

Test
----

Every flip-flop is a scan flip-flop. Each chain holds one clock domain, the chains of a level are balanced, and
they are stitched by location after the first global placement. No chain ends on a synchronizer's first stage.
The tile has four chains. The top has 24: the tiles' sixteen, seven of its own ``clk`` flip-flops and one of its
``hclk`` flip-flops. Clock gates use ``tarpon_clock_gate`` around ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. Synchronizers use ``tarpon_sync`` and the reset synchronizer ``tarpon_reset_sync``, which
``test_mode`` bypasses.

Tarpon-SF-SP
------------

Tarpon-SF-SP is a second part of the same block for the same place in a chip. Its top module is ``tarpon_sf``
with the same ports, register map, cycle behaviour at every port, 20 cycles from ``cand_*`` to ``seg_*`` and the
same tile. Only each lane's FIFO differs: its 512 entries live in two single-port banks of 256 x 64 bits
(``RM_IHPSG13_1P_256x64_c2_bm_bist``) in place of two two-port macros of 512 x 32 bits. The part's file list
(``designs/tarpon_sf_sp.json``) names ``rtl/tarpon_fifo_sp.sv`` and ``rtl/tarpon_sram_256x64.sv`` in place of the
Tarpon-SF FIFO and its memory, with the same module ``tarpon_fifo`` and its ports. The rest of the RTL is shared.
Each candidate then costs one write and one read of one bank, where it cost a write and a read of both macros of
its lane. The power budget of the part is given in the Tarpon-SF-SP power budget.

FIFO on single-port banks
~~~~~~~~~~~~~~~~~~~~~~~~~

Entries are numbered in the order in which the lane takes them, from 0 after the compute reset. Entry n lives in
bank n mod 2 at address n / 2 (mod 256). A bank takes one access at each edge, a read or a write. Each bank has a
64-bit register for the entry that waits to be written to it, loaded only with that bank's entries, so a bank's
data-in pins change only when the bank is to be written. Reads take priority and never wait. A waiting entry is
written at the first edge at which its bank is not read.

.. list-table::
   :header-rows: 1

   * - edge
     - entry taken at edge e
   * - e
     - taken into the register of its bank
   * - e + 1
     - written, unless its bank is read at this edge
   * - e + 2
     - written, if it was not at e + 1, and counted readable
   * - e + 3 or later
     - read
   * - e + 4
     - captured in the read register behind the bank select
   * - e + 5
     - loaded into the feed register, or into the output buffer if the tile holds the feed
   * - e + 6
     - taken by the tile, with the lane configured and the FIFO empty

The write never waits past e + 2. Reads take entries in order and at most one at each edge, and consecutive
entries lie in different banks. If entry n's bank is read at e + 1, the read at e + 2, if any, is of the next
entry and falls in the other bank. The register is free again in time: the next entry of the same bank is n + 2,
taken at e + 2 at the earliest, and at that edge the bank samples entry n from the register as the register
takes entry n + 2.

At full rate the write of entry n at e + 1 meets the read of entry n - 2, which lies in the same bank, so every
entry is written at e + 2, while entry n - 1 is read from the other bank. With gaps in the input, an entry is
written at e + 1. With a backlog, when reads of older entries go on behind a tile that held its feed, either
edge occurs. The one rule serves all three cases, and the bank logic has no other branch, so a configured tile,
which never holds its feed, exercises all of it.

Readiness and the tile's input are exactly those of Tarpon-SF. The FIFO counts an entry readable two edges after
it was taken and counts credits and free entries exactly as the Tarpon-SF FIFO does, whatever edge writes the
entry. ``cand_ready[k]`` and the read, capture and feed timing therefore follow the same equations, cycle by cycle,
for every pattern of ``cand_valid``, ``lane_configured`` and the tile's readiness. The proof ``fifo_sp_order`` in
``tests/proofs`` shows at a reduced depth that no entry is lost, repeated or reordered and that a bank never takes
two accesses at one edge, for any such pattern, a full FIFO included.

The read register is one 64-bit register behind a two-way select, which a flop of the read's bank drives. A bank
delivers its data 5.15 ns after the clock at the slow corner, against 6.56 ns for the two-port macro, so the
select fits the period without a register at each bank's pins. The register has no clock gate. A lane's two banks
share one clock branch with the leaf buffers of the register, and each bank's clock pin leads the register by 0 to
0.3 ns. ``A_DLY`` is tied high, as the macro's datasheet asks, ``A_BM`` high and the BIST inputs low. Scan shift
disables both banks.

Floorplan of Tarpon-SF-SP
~~~~~~~~~~~~~~~~~~~~~~~~~

The part keeps the Tarpon-SF outline (3,252.96 x 1,629.18 um), pins, tile places, histogram memories, clock
entry and power grid, so that either part fits the same place. The pins are placed from the released Tarpon-SF
abstract. A bank (784.48 x 118.78 um) is wider than the column pitch of 759.36 um, and four banks abreast would
leave 105 um of the 3,243 um core for the crossings of four lanes. The banks therefore stand in two pairs of rows
between the feed strip and the north strip, two banks a row. Lanes 0 and 2 take the lower pair and lanes 1 and 3
the upper pair. In each pair bank 0 is mirrored with its pins up and bank 1 stands upright above it with its pins
down, so a lane's two banks face each other across a channel like the Tarpon-SF FIFO band.

.. code-block:: text

    north strip: cand lane k pins as in Tarpon-SF
    +-----+----------+-----------------+--+-----------------+---------------+-----+
    |     |          | lane 1 bank 1 R0|  |                 | lane 3 bank 1 R0    |
    | c0  |          | upper channel   |  |                 | upper channel   | c3 |
    |     |          | lane 1 bank 0 MX|  |                 | lane 3 bank 0 MX    |
    |     | lane 0 bank 1 R0 |  |   lane 2 bank 1 R0 |  |                      |
    |     | lower channel    |c1|   lower channel    |c2|                      |
    |     | lane 0 bank 0 MX |  |   lane 2 bank 0 MX |  |                      |
    +-----+------------------+--+--------------------+--+-----------------------+
    feed strip, then the tiles, the south band and the histogram memories as in Tarpon-SF

.. list-table::
   :header-rows: 1

   * - lane
     - banks' x (um)
     - bank 0 y (um)
     - bank 1 y (um)
     - corridor free of banks in all four rows (um)
   * - 0
     - 240.00
     - 1,020.60
     - 1,183.14
     - 4.8 to 235 (c0)
   * - 1
     - 1,109.76
     - 1,311.66
     - 1,470.42
     - 1,029 to 1,105 (c1)
   * - 2
     - 1,514.88
     - 1,020.60
     - 1,183.14
     - 2,304 to 2,380 (c2)
   * - 3
     - 2,384.64
     - 1,311.66
     - 1,470.42
     - 3,174 to 3,248 (c3)

Each lane keeps a corridor of at least 74 um free of banks through all four rows, as wide as the Tarpon-SF side
channel, for its candidates, its feed to the tile, its clock, scan and reset. The lower channel is 43.76 um high
and the upper 39.98 um. The banks' logic also uses the free rows beside the banks. The clock trunk leaves the
channels between the tiles in the feed strip and climbs the corridors c1 and c2, which banks do not cover. Its
north taps stand in the lower channel as in Tarpon-SF, and a second row of taps in the upper channel drives the
registers of lanes 1 and 3. The channels' rows are full, so part of each lane's registers stand beyond its banks.
No routing layer crosses a bank vertically, so a clock leaf of the FIFOs' gated trees only serves registers on
one side of every bank edge, and a tree that this splits has one level more. The Metal5 stripes of the memory
grid cross the banks' supply pins as they cross the two-port macros'.
