mutants-c3: surviving mutants of the sign-off draw
==================================================

The mutant check of the top left five survivors and that of the tile four, with both levels above their bars
(top 27 of 30 and 18 of 20 control mutants caught, tile 28 of 30 and 18 of 20). Each survivor was written out by
hand in a scratch copy of the RTL and read against the design. This record gives what now covers each one. The
RTL is unchanged.

Reset of a register that the next edge fills anyway
---------------------------------------------------

Three survivors drop the asynchronous reset of a register whose input is held at the reset value while the reset
lasts: the second stage of lane 1's request synchronizer (top 17, input from a first stage that resets to 1) and
the tile's ``hist_valid`` and ``bin_accept_q`` (tile 91 and 95, inputs from registers that reset to 0). In
functional mode the reset synchronizer holds the compute reset over at least two ``clk`` edges, so each of them
is back at its reset value before any other register leaves the reset. They show only when the reset ends
between two edges, which ``test_mode`` allows because it takes the synchronizer out.

The ``compute_reset`` run now has such a step. With ``test_mode`` high and every lane at full rate, it waits for an
edge at which lane 0's candidates taken 14 to 19 edges before all gave segments, drops ``rst_n`` 1 ns later for
0.2 to 0.8 of a cycle, and then checks the interface specification's compute reset: no segment follows, bin 0
of every lane reads 0, and each lane pulls its staging values, whose ``WINDOW`` was changed just before the pulse.
Under the team's simulator (``tests/run_bench.sh --other-simulator``) the original passes both seeds of the run,
and each of the three mutants fails the step that was meant for it:

.. code-block:: text

   top 17:  ERROR at 126498.834 ns: lane 1: cand_ready is 1 at cycle 15211, in or just after a compute reset
            ERROR at 127164.843 ns: ACTIVE_WINDOW pulled after a reset in test mode (0x0060) reads 0x0000000e, expected 0x0000015b
   tile 91: BENCH FAIL at 127004.835 ns: idle read after a reset in test mode: HIST[0] of lane 0 reads 1, expected 0 to 0
   tile 95: BENCH FAIL at 126814.842 ns: lane 0: unexpected segment 0x00000000000000 at cycle 15249 (seg_valid 1)

Verilator, which the sign-off's bench and mutants checks use, does not show them. There the bypass output
follows the rise of ``rst_n`` only at the next ``clk`` edge, so every register still sees the reset at that edge,
and the three registers take their reset values from the registers before them. A probe in a scratch copy of the
bench showed ``rst_n_out`` of ``u_reset_sync`` still low 0.2 ns after ``rst_n`` rose with ``test_mode`` high, and
high only after the next ``clk`` edge. The three
therefore remain survivors of the sign-off check, caught only under the team's simulator.

The tile's older history entries
--------------------------------

``u_history.older_q`` without reset (tile 6) is proved to change nothing that the tile reads. Three proofs in
``tests/proofs`` compose the argument, each complete (PDR) and each shown to fail on a broken copy of its RTL:

.. list-table::
   :header-rows: 1

   * - Proof
     - Proves
     - Broken variant
   * - ``history_reset``
     - The history with and without the reset of ``older_q`` gives the same ``newest_q`` in every cycle and the
       same ``head`` at every take, when nothing is taken or pushed before the first load after a reset.
     - the load no longer fills the older entries
   * - ``tile_load_first``
     - The tile takes no candidate after a reset before ``cfg_load_t`` has loaded T and the history, when
       ``cfg_valid`` is low in reset and rises only with ``cfg_load_t``.
     - ``cand_ready`` rises without ``cfg_valid``
   * - ``config_valid``
     - The configuration transfer clears ``cfg_valid`` in the compute reset and raises it only together with
       ``cfg_load_t``, with the slave's rule for an apply as an assumption.
     - ``cfg_valid`` rises at a landing without the load flag

The proofs clock the gated registers through the kit's clock gate with its latch (``scripts/scan_shift``), and
start in reset. The mutated copy of the history is made by ``tests/proofs/mutate.py``, which stops if its text no
longer matches the RTL. ``tests/proofs/proofs.mk`` runs them with the histogram saturation proof:

.. code-block:: text

   proofs: all 4 passed
   proofs: history_reset broken variant rejected, as it must be
   proofs: tile_load_first broken variant rejected, as it must be
   proofs: config_valid broken variant rejected, as it must be
   proofs: all 3 broken variants rejected

The sign-off check's own proof of this mutant is still undecided, so it stays a survivor there.

Survivors that stay
-------------------

The residual of exactly -256 (top 23, bit 3 of ``|residual[6:0]`` stuck at 1 in tile 3, hypothesis 2, layer 3)
changes that residual's term from 65025 to 0. The residuals of a candidate lie in the plane of the two fit
directions, so when one is -256 the other three are (r, -256 - 2r, 512 + r) in some order, at least one of them
saturates and the rest add at least 510, and the score is 65535 either way. A proof over the fit and the lane
with every stage on one clock was undecided after 5 minutes, and a proof of the fit's plane relations alone after
30 minutes. Neither is kept.

Bit 5 of the first pair's comparison in ``u_best`` (tile 19) never decides. Unsaturated scores are
20 (5 A^2 + B^2), and neighbouring hypotheses differ in A and B by even steps, so their scores differ by a
multiple of 40 and never by 1 to 32. A scratch enumeration over every score pair with the lower score below 65535
found no case that the bit decides. No proof was written.

The histogram's read slot (top 31: the read lookup asks for the memory's read port also for a cleared or
forwarded bin) moves a read's point inside the window of the interface specification (Histogram reads). The
answer still comes from the zero or the forwarded count, and a displaced update is always of a counted bin, so
no count changes. The bench already accepts exactly the counts at the points that the window allows, which with
no clear in between is every count between its two bounds. No port check can tell the two apart.

The two control survivors of the top come from lane 2's handshakes. With the acknowledge inverted in its hold term
(top 91), the configuration link lands the same holding register again every other cycle while the request is up.
A repeat with the load flag loads T with the same ``t_init``, and the repeats end before a candidate can reach the
tracker, because the lane is idle during a transfer. With the hold of the histogram acknowledge stuck at 0 (top
100), the link issues its command again while ``hclk`` has not yet dropped the request. A repeated read or clear
takes effect at a later point that is still inside the window. Neither was proved.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Closed by
     - Result
   * - top 17
     - lane 1 ``u_request_sync.sync_stage2_q`` not reset
     - ``compute_reset``, reset in test mode
     - caught by the team's simulator, survives in sign-off
   * - top 23
     - residual bit 3 stuck at 1 in the test for -128
     -
     - survivor (score saturates either way)
   * - top 31
     - read lookup always asks for the read port
     -
     - survivor (moves a read inside its window)
   * - top 91
     - lane 2 configuration acknowledge inverted in its hold
     -
     - survivor (repeats an identical landing)
   * - top 100
     - lane 2 histogram acknowledge hold stuck at 0
     -
     - survivor (repeats a command inside its window)
   * - tile 6
     - ``u_history.older_q`` not reset
     - ``history_reset``, ``tile_load_first``, ``config_valid``
     - proved unobservable, survivor in sign-off
   * - tile 19
     - ``u_best`` comparison bit 5 stuck at 0
     -
     - survivor (never decides)
   * - tile 91
     - ``u_output.hist_valid`` not reset
     - ``compute_reset``, reset in test mode
     - caught by the team's simulator, survives in sign-off
   * - tile 95
     - ``u_output.bin_accept_q`` not reset
     - ``compute_reset``, reset in test mode
     - caught by the team's simulator, survives in sign-off

The sign-off runs (``--only bench,coverage,mutants``) with the new bench draw the same mutants and give the same
figures as before:

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - top
     - 27 of 30
     - 27 of 30
     - 18 of 20
     - 18 of 20
   * - tile
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20

The bench passed its 12 runs in both runs, and coverage stayed at 99.4% of lines and 99.2% of branches for the
top and 100% for the tile. The proofs and their broken variants run in CI (``make proofs proofs-bad``, about 80 s).
None of the survivors of the sign-off draw was run under a reseeded draw.
