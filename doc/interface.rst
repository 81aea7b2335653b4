Tarpon-SF interface specification
=================================

This document gives everything that is seen at the ports and registers of ``tarpon_sf``: the ports and their
timing, the AHB-Lite register map, and the outcome wherever two requests meet on one address or resource. The
numbers, formats and the scoring are in the Tarpon-SF specification. A cycle below is a ``clk`` cycle unless it
says ``hclk``, and "edge" means a rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - compute clock, 8.3167 ns
   * - ``rst_n``
     - in
     - async
     - compute reset, active low, asynchronous
   * - ``hclk``
     - in
     -
     - fabric clock, 13.333 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, active low, asserted asynchronously, released synchronously to ``hclk``
   * - ``cand_data[64k+63:64k]``
     - in
     - ``clk``
     - candidate word of lane k
   * - ``cand_valid[k]``
     - in
     - ``clk``
     - lane k offers a candidate
   * - ``cand_ready[k]``
     - out
     - ``clk``
     - lane k takes a candidate at this edge if ``cand_valid[k]`` is high
   * - ``seg_data[56k+55:56k]``
     - out
     - ``clk``
     - segment word of lane k
   * - ``seg_valid[k]``
     - out
     - ``clk``
     - a new segment of lane k is on ``seg_data``
   * - ``ahb_hsel`` .. ``ahb_hrdata``
     - in/out
     - ``hclk``
     - AHB-Lite slave, 32-bit data, 13-bit address
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in normal operation
   * - ``test_mode``
     - in
     -
     - bypasses the reset synchronizer for scan, 0 in normal operation
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in/out
     - ``clk``, ``hclk``
     - scan chains: 0 to 15 the tiles' (tile k chain j is chain 4k+j), 16 to 22 the top's ``clk`` flops, 23
       the ``hclk`` flops

The block is specified at these two clock frequencies only.

Candidate and segment handshakes
--------------------------------

A candidate is taken at an edge where ``cand_valid[k]`` and ``cand_ready[k]`` are both high. ``cand_ready[k]``
is a register output. It is low during and after a compute reset until lane k holds a configuration, and low
whenever the lane's FIFO has fewer than two free entries. ``cand_data`` and ``cand_valid`` are ignored while
``cand_ready`` is low.

A segment is present at every edge where ``seg_valid[k]`` is high, for one cycle per segment. ``seg_data`` of a
lane changes only together with a segment and otherwise holds the last segment (0 after a compute reset).
``seg_valid`` has no back-pressure.

Segments of a lane leave in the order of their candidates. A candidate taken at edge e while the lane is
configured gives its segment at edge e + 20, whatever the traffic before it. The segments of a lane depend only on
the order of its candidates and on its configuration, never on the gaps between candidates.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (functional mode)
   * - ``cand_data``, ``cand_valid``
     - input delay 3.3 ns
   * - ``cand_ready``
     - output delay 3.3 ns
   * - ``seg_data``, ``seg_valid``
     - output delay 4.2 ns
   * - ``ahb_*``
     - 6.0 ns in and out, on ``hclk``
   * - every port in scan shift (both clocks at 40 ns)
     - 10 ns in and out

Budgets count from the mean clock arrival at the block's registers. Ports are driven by ``sg13g2_buf_2``, and
outputs carry 20 fF.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is taken at an ``hclk`` edge where ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are legal. IDLE and
BUSY transfers, and transfers with ``ahb_hsel`` low, get a zero-wait OKAY. An ERROR response takes two cycles:
``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. ``ahb_hrdata`` is 0 except in the last cycle of a
read's OKAY response, and ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are register outputs. A register read
takes one wait state, so its data always comes from a register and a write just before it is already seen. A
staging write takes none.

Register map
~~~~~~~~~~~~

Lane k has a page of configuration registers at 0x040 * k and a histogram window at 0x1000 + 0x400 * k.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset (``hresetn``)
   * - 0x040k + 0x00
     - ``WINDOW``
     - read/write
     - 9:0
     - 64
   * - 0x040k + 0x04
     - ``SCORE_LIMIT``
     - read/write
     - 15:0
     - 4096
   * - 0x040k + 0x08
     - ``STEP``
     - read/write
     - 7:0
     - 16
   * - 0x040k + 0x0C
     - ``SHIFT``
     - read/write
     - 2:0
     - 3
   * - 0x040k + 0x10
     - ``T_INIT``
     - read/write
     - 15:0
     - 0
   * - 0x040k + 0x14
     - ``HIST_SHIFT``
     - read/write
     - 3:0
     - 4
   * - 0x040k + 0x18
     - ``CONTROL``
     - write; reads 0
     - 0 ``APPLY``, 1 ``LOAD_T``, 2 ``CLEAR``, bits 31:3 are ignored
     -
   * - 0x040k + 0x1C
     - ``STATUS``
     - read
     - 0 ``CONFIGURED``, 1 ``BUSY``, 2 ``IN_RESET``
     -
   * - 0x040k + 0x20 .. 0x34
     - ``ACTIVE_WINDOW`` .. ``ACTIVE_HIST_SHIFT``
     - read
     - as 0x00 .. 0x14
     - not reset
   * - 0x038
     - ``MASK``
     - read/write
     - 3:0, bit k masks lane k
     - 0
   * - 0x1000 + 0x400k + 4b
     - ``HIST[b]``, b = 0 to 255
     - read
     - 31:0
     - 0 (compute reset)

The staging registers 0x00 to 0x14 read back as written; unused bits read 0 and ignore writes. The ``ACTIVE_*``
registers show the holding register, which is the configuration of the last transfer to the lane. The status bits
are:

- ``CONFIGURED``: lane k holds a configuration since the last compute reset,
- ``BUSY``: a configuration transfer of lane k has started and not yet landed,
- ``IN_RESET``: the compute side is in reset, as seen in the ``hclk`` domain.

``MASK`` exists in lane page 0 only. It reads back as written in bits 3:0 and takes effect as the specification's
Lane mask section says. A write needs no ``APPLY`` and takes no wait state, and a read takes one, like the other
registers. Parts of release 1.3 have no ``MASK`` and answer ERROR at 0x038, which the Tarpon-SF integration
guide, section Parts and releases, uses to tell the parts apart.

Every other access gets an ERROR response at once and changes nothing: an address outside the table (0x100 to
0xFFF included, and offset 0x38 of lanes 1 to 3), a write to ``STATUS``, ``ACTIVE_*`` or ``HIST``, a transfer that
is not a word, and an unaligned address.

Apply
~~~~~

A write to ``CONTROL`` with ``APPLY`` set copies the six staging registers of the lane into its holding register
and starts a transfer to the lane's ``clk`` copy, with the load flag equal to ``LOAD_T``. The write completes
with OKAY once the holding register is loaded. ``BUSY`` reads 1 from then until the transfer has landed. When
the transfer lands, the new values drive the tile from that edge on, and with the load flag set T, the history and
the segment count are loaded as the specification says. A transfer lands at a cycle that the clock phase decides,
so apply with the lane idle: no candidate in its FIFO or tile, and no candidate offered until ``BUSY`` reads 0.

``CLEAR`` sets all 256 counts of the lane to 0. A ``CONTROL`` write with ``CLEAR`` set completes once the
``clk`` side has taken the clear, so a read issued after it sees the cleared histogram. ``APPLY`` and ``CLEAR``
may be set together. ``LOAD_T`` without ``APPLY`` does nothing. Once ``STATUS`` reads ``CONFIGURED`` 1 and
``BUSY`` 0, a ``CONTROL`` write completes within 20 ``hclk`` cycles of its address phase (for the first accesses
after a fabric reset, see Fabric reset alone).

Histogram reads
~~~~~~~~~~~~~~~

A read of ``HIST[b]`` of lane k inserts wait states until the count has come back from the ``clk`` domain, and
then completes with OKAY and the count. With the lane idle (no candidate in its FIFO or tile), reads and clears
are exact: the count is the number of updates to bin b since the last clear or compute reset, saturated at
2^32 - 1.

With traffic, a read or clear takes effect between two updates of the lane at a point that the clock phase
decides. Number the lane's histogram updates in the order of their candidates. For a request whose address phase
is taken at time t_a and whose response ends at time t_r, the point lies after every update whose candidate was
taken at ``cand_*`` at least 32 ``clk`` cycles before t_a, and before every update whose candidate was taken after
t_r. A read returns the count at that point, and a clear empties the histogram at that point. The read port waits
at most 257 ``clk`` cycles for a slot, so a histogram read completes within 300 ``clk`` cycles plus 12 ``hclk``
cycles of its address phase.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - histogram update and AHB read of the same bin in the same cycle
     - the read sees the count either before or after that update, within the window above; no count is lost
   * - a clear while updates are in flight
     - updates ahead of the clear's point are discarded, later ones count from 0
   * - an ``APPLY`` while the lane's transfer is busy
     - ``ahb_hreadyout`` stays low until the transfer has landed, then the apply is carried out
   * - an ``APPLY`` while the compute side is in reset (``IN_RESET``)
     - completes with OKAY after three wait states, leaves the holding register as it is and starts no transfer,
       since the configuration pulled after the reset delivers the staging registers, with the load flag set
   * - a histogram read or ``CLEAR`` while another is waiting for the same lane
     - cannot happen: AHB-Lite has one transfer in flight, and the slave holds ``ahb_hreadyout`` low
   * - a write of a staging register while a transfer is busy
     - takes effect in the staging register; the transfer carries the holding register and is not changed
   * - an erroneous access
     - ERROR response, nothing changes

Resets
------

Compute reset alone
~~~~~~~~~~~~~~~~~~~

``rst_n`` low empties the four FIFOs, clears the tiles' pipelines, T, the histograms' valid and pending flags and
the lanes' ``clk`` configuration copies. ``cand_ready`` is low and ``seg_valid`` is low throughout, and
``seg_data`` returns to 0. A histogram read that is waiting, or issued while ``IN_RESET`` is 1, ends with ERROR. A
``CLEAR`` then completes with OKAY, since the histogram is empty after the reset. An ``APPLY`` completes as in the
table above. The response data register is not reset by ``rst_n``.

The status bits follow the reset through synchronizers. A ``STATUS`` read returns the bits below when its address
phase falls in the time given.

.. list-table::
   :header-rows: 1

   * - Bits
     - Address phase of the read
   * - ``IN_RESET`` 1, ``CONFIGURED`` 0
     - from 2 ``hclk`` cycles after ``rst_n`` falls until ``rst_n`` rises
   * - ``IN_RESET`` 0
     - from 6 ``clk`` and 3 ``hclk`` cycles after ``rst_n`` rises
   * - ``CONFIGURED`` 1
     - from 3 ``hclk`` cycles after the lane's ``cand_ready`` rises

After ``rst_n`` rises, each lane pulls its staged configuration, which the ``hclk`` side transfers with the load
flag set. The pull copies the staging registers when it starts, after ``IN_RESET`` falls, so staging registers
written while ``rst_n`` is low are in it, and a later write needs an ``APPLY``. One ``clk`` cycle after the
transfer lands, T is loaded from ``t_init`` and ``cand_ready`` rises, and ``CONFIGURED`` reads 1 after the
synchronizer delay. A candidate offered in the first cycle after the reset is therefore not taken. It is taken
once ``cand_ready`` rises. An ``APPLY`` in the first ``hclk`` cycles after the reset either finds ``IN_RESET``
still 1 and completes after three wait states, or finds the pull pending and waits for it. Either way the lane
ends with the staging registers and T loaded from ``t_init``.

``MASK`` keeps its value through a compute reset. Its ``clk`` copies are cleared while the reset is held and
follow ``MASK`` again two ``clk`` edges after the synchronized reset is released, which is before the pull's
transfer lands, so a masked lane discards its first candidate after the reset too.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` low returns the staging registers to their defaults and the AHB slave to idle, and leaves the lanes
running on their last transferred configuration, which ``ACTIVE_*`` and ``CONFIGURED`` still show. The holding
register is not reset. A transfer in flight completes on the ``clk`` side with the data it carried, and the
``clk`` side takes no second copy. A histogram read in flight is dropped, and its count is not used. A ``CLEAR``
in flight is carried out or dropped, as the clock phase decides. A pull that follows a compute reset during the
fabric reset is served after ``hresetn`` rises, with the default staging values. A transfer that the fabric reset
cut before the ``clk`` side had seen it is sent once more, with its original load flag, at the seventh ``hclk``
edge after the release, so that ``ACTIVE_*`` always shows what the lane uses. ``BUSY`` reads 0 until that edge,
so the bound of Apply counts only from a ``STATUS`` read whose address phase is at that edge or later.

For the first two ``hclk`` cycles after the release, while the synchronizers refill, every read and every
``CONTROL`` write with ``APPLY`` or ``CLEAR`` waits. If the fabric reset cut a histogram command, the next read
or ``CLEAR`` of that lane can first wait for the dropped answer, and it completes within 600 ``clk`` cycles plus
12 ``hclk`` cycles of its address phase.

``hresetn`` low clears ``MASK`` at once, and its ``clk`` copies follow within the window N of the specification's
Lane mask section, so every lane is unmasked within N ``clk`` cycles of the assertion.

Because ``hresetn`` is released synchronously to ``hclk``, the slave takes a transfer in the first cycle after
the release.

Both resets
~~~~~~~~~~~

With both low, the block comes up as after a compute reset whose pull is served with the default staging values.

Test
----

In scan shift both clocks run at 40 ns with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset
synchronizer, the SRAMs are disabled while ``scan_en`` is high, and every clock gate passes the clock. Keep both
low in normal operation.
