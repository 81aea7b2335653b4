top-04: compute reset in shift mode, found by flat timing
=========================================================

``make top-flat-timing`` times the routed top with each tile as its own netlist and parasitics (those that the
tile's sign-off run wrote, read once for each instance), at the slow and fast corners, in the functional and the
shift mode. The first run met every check of the functional mode and missed the shift mode by 1.548 ns on
1,774 ends, the recovery checks of flops reset from ``rst_n``.

In shift mode ``test_mode`` makes the reset synchronizer's bypass pass ``rst_n`` straight to every flop, and the
constraints bound that path to 8.3 ns with the clock latencies left out, the longest bound that the limits allow.
The path ran from the pin at the southwest corner through 25 buffers to the bypass multiplexer, which the placer
had put in the middle of the south band (x = 1,854 um), then through 20 more to the pin of ``u_tile3`` and 3.6 ns
of the tile's own reset tree::

   0.008    0.008 ^ rst_n (in)
   0.227    3.619 ^ _18977_/X (sg13g2_mux2_2)
   0.148    6.047 ^ u_tile3/rebuffer425/X (sg13g2_buf_2)
   0.005    9.541 ^ u_tile3/g_lane[6].u_lane.term_q[0][4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
           -0.307    7.993   library recovery time
                    -1.548   slack (VIOLATED)

The flow repaired only the functional mode, where ``rst_n`` reaches the synchronizer alone and the spread of the
synchronized reset is timed from a flop. Both kept slack, so repair had left the network as chains of small
buffers, 60 to 100 um apart. The top's own timing against the tile's model misses less (0.76 ns), because the
model takes the tile's clock latency, about 0.95 ns at the slow corner, off its reset check, which a bound
without clock latency should not credit.

The clock tree stage now repairs the shift mode too. Right after the tree, with the shift constraints read and
every cell outside the reset network held, setup is repaired with a margin of 1.2 ns, which covers the tile's
clock latency. The network's cells are then held through the later repairs of the functional mode, which
would otherwise make them smaller again. Three other orders were tried first, as the table shows. With no
buffer taken out and no cell made smaller, the shift repair could not undo the chains, whether it came before
or after the functional one. A free shift repair with the network held afterwards met the bound, but it also
took out 4,641 buffers and made 6,204 cells smaller all over the top, port buffers among them, which the
functional repair then had to make up for.

.. list-table::
   :header-rows: 1

   * - Flow
     - Flat shift WNS (slow)
     - Failing ends
     - Flat functional WNS (slow)
   * - functional repair only
     - -1.548 ns
     - 1,774
     - +1.011 ns
   * - shift repair first, nothing taken out or made smaller
     - -1.324 ns
     - 1,691
     - +1.004 ns
   * - shift repair last, nothing taken out or made smaller
     - -1.036 ns
     - 309
     - +0.636 ns
   * - free shift repair first, network held after
     - +1.068 ns
     - 0
     - +0.921 ns
   * - shift repair first, other cells held, network held after
     - +0.620 ns
     - 0
     - +0.966 ns

The path now reaches the bypass at 1.50 ns and a tile's pin by 3.74 ns, and the worst end is in ``u_tile0``.
The network is still a chain of buffers rather than a planned tree, and the synchronizer still stands in the
middle of the south band. Its 0.62 ns of flat margin at the slow corner is enough, but a reset tree from the
southwest corner would give more for less area.
