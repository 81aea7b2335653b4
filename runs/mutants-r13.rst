Mutants of release 1.3
======================

The sign-off draw of release 1.2 left four survivors in the tile and six in the top. This run reproduced the
draw, looked for a port-level test for each survivor, and proved with SymbiYosys the three whose change cannot
reach a register that is out of reset. No new test was found that kills a survivor, so the testbench and the
counts of the draw are unchanged.

The draw was reproduced with the unchanged RTL and testbench::

    signoff run signoff/tarpon_tile.toml --only mutants -j 4 --out /var/cache/tarpon-sf/q2/tile
    signoff run signoff/tarpon_sf.toml --only mutants -j 4 --out /var/cache/tarpon-sf/q2/top

Both passed their bars with the survivors of the release 1.2 record (tile 28 of 30 and 18 of 20 control
mutants caught in 81 s, top 27 of 30 and 17 of 20 in 307 s):

.. code-block:: text

   note: survivor 21 (all): rtl/tarpon_tile_best.sv:29: u_best.score[5] stuck at 0 in 'score[2*p+1] < score[2*p]',
         in the logic of u_best.g_pair[0].g_compare.upper (Yosys's $lt, pin B, bit 5 of 16)
   note: survivor 23 (all): rtl/tarpon_tile_lane.sv:68: u_tile3.g_lane[2].u_lane.g_residual[3].residual[3] stuck at 1
         in '|residual[6:0]'
   note: survivor 30 (all): rtl/tarpon_hist_lookup.sv:45: 'counted & ~after_mem_write' stuck at 1 in
         'counted & ~after_mem_write & ~after_add_write', in the logic of u_hist2.u_read_lookup.needs_sram

Where a test could go
---------------------

Every run but ``registers`` loads one of the locked cases (``compute_reset`` and ``fabric_reset`` load
``resets``), and ``workload`` fixes the power figure, so a new test can only go into ``registers``. That run loads no case and
so has no model vectors for candidates. For each survivor the question was therefore whether any port sequence
shows it at all.

Registers that lose their reset
-------------------------------

Tile 91 and 96 (``u_output.hist_valid`` and ``u_output.bin_accept_q``) and top 17 (lane 1's
``u_config_link.u_request_sync.sync_stage2_q``) load, at every clock edge in a compute reset, the reset value
of the register before them. In functional mode the reset synchronizer releases the compute reset only at a
clock edge, so each of them holds its reset value before any register that reads it leaves the reset. In the
mutated netlist the lost reset is a flop whose reset pin is tied inactive, which loads its input at every edge.

A short ``rst_n`` pulse in test mode would show them, since the bypass lets the reset end between two edges.
The simulator that the sign-off uses does not show it. A probe in a scratch copy of the bench, with tile mutant
91 on, printed the top's ``clk_rst_n`` at each change of ``clk`` and ``rst_n``:

.. code-block:: text

   PROBE 126782.578 clk 1 rst_n 0 clk_rst_n 0 hv 1 hb 127
   PROBE 126787.545 clk 0 rst_n 1 clk_rst_n 0 hv 1 hb 0
   PROBE 126789.894 clk 1 rst_n 1 clk_rst_n 0 hv 1 hb 0
   PROBE 126789.894 clk 1 rst_n 1 clk_rst_n 1 hv 0 hb 0

The bypass output rises only after the next rising edge of ``clk``, so every register still sees the reset at
that edge. Raising ``rst_n`` at the falling edge of ``clk`` gave the same result, and a small stand-alone design
with the same bypass did propagate the rise at once. No port-level test in the sign-off's simulator can
therefore kill these three.

Two new proofs in ``tests/proofs`` show that they change no output while the compute side is out of reset.
Each drives the original and the mutated copies from ``tarpon_reset_sync`` with ``test_mode`` low and a free
``rst_n``, and starts in reset. ``tests/proofs/reset_edits.py`` writes the mutated copies with the edits of
``mutate.py`` and stops if the RTL text no longer matches.

.. list-table::
   :header-rows: 1

   * - Proof
     - Proves
     - Broken variant
   * - ``output_reset``
     - ``tarpon_tile_output`` with ``hist_valid`` or ``bin_accept_q`` unreset gives the original's
       ``seg_data``, ``seg_valid``, ``hist_bin`` and ``hist_valid`` whenever ``clk_rst_n`` is high. It assumes
       ``scored``, ``accept`` and ``load`` low in the compute reset, as the tracker's and the configuration
       link's registers are.
     - the synchronizer bypassed, as in test mode
   * - ``request_sync_reset``
     - ``tarpon_sync`` with a reset value of 1 and stage 2 unreset gives the original's output whenever
       ``clk_rst_n`` is high
     - the synchronizer bypassed, as in test mode

Tile 18 (``u_history.older_q`` never reset) is the tile 6 of ``mutants-c3``, and the three proofs of that
record still cover it. ``make proofs proofs-bad`` runs all six proofs and the five broken variants.

Survivors that change no port
-----------------------------

Tile 21 clears bit 5 of hypothesis 0's score in the first pair's comparison. It decides only when hypothesis 0
has bit 5 set and scores 1 to 32 more than hypothesis 1. Every residual vector lies in the plane
``(a + b, -a - 3b, -a + 3b, a - b)`` with ``a = 5m`` and ``b`` of the parity of ``m``, so an unsaturated score
is ``20 (5 m^2 + b^2)``. Two neighbouring hypotheses differ by a multiple of 80, and a score with one residual
clamped is always saturated. The only remaining case is hypothesis 0 saturated at 65535 and hypothesis 1 at
65520, and ``5 m^2 + b^2 = 3276`` has no solution. A scratch enumeration over ``|m| <= 60``, ``|b| <= 301``,
every laterality that is not barred and every step from 0 to 255 found no deciding pair. A barred laterality
gives every hypothesis the same score. No formal proof was written.

Top 23 is the survivor of ``mutants-c3`` in another residual. It changes only a residual of exactly -256, and the
plane then forces another residual to saturate, so the score is 65535 either way. No formal proof was written.

Survivors that the specification allows
---------------------------------------

The four remaining top survivors change what the ports show, but only in ways that the interface specification
leaves open. No port check can fail them without a rule that the specification does not give.

- Top 30 makes a read of a bin that was not counted, or that the memory stage has just written, ask for the
  memory's read port. The answer still comes from the zero or the forwarded count, and the read only moves
  inside its window (Histogram reads). A displaced update is added later from its pending flag.
- Top 90 lands lane 2's configuration again every other cycle while the request is up. The repeats carry the
  same holding register and end within two ``clk`` cycles of the request falling, before a candidate offered
  after ``BUSY`` reads 0 can reach the tracker.
- Top 98 drops lane 2's histogram acknowledge after one cycle instead of holding it, so the ``hclk`` side can
  miss it and the command is issued again while the request is up. A repeated read or clear lands before the
  response ends, inside the window. Whether repeats under heavy traffic can push a read past the 300-cycle
  bound was not examined.
- Top 100 keeps lane 1's ``command_clear_q`` over a fabric reset. It shows only when ``hresetn`` cuts a
  ``CLEAR`` after the ``clk`` side has taken the request into its first synchronizer stage. The original then
  issues a read of bin 0 and the mutant carries out the clear. Fabric reset alone says what becomes of a cut
  read and a cut transfer, but not of a cut ``CLEAR``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Closed by
   * - tile
     - 18
     - ``u_history.older_q`` never reset
     - proofs ``history_reset``, ``tile_load_first``, ``config_valid``
   * - tile
     - 21
     - ``score[0]`` bit 5 stuck at 0 in the first pair's comparison of ``u_best``
     - none, no deciding score pair by enumeration
   * - tile
     - 91
     - ``u_output.hist_valid`` never reset
     - proof ``output_reset``
   * - tile
     - 96
     - ``u_output.bin_accept_q`` never reset
     - proof ``output_reset``
   * - top
     - 17
     - lane 1 configuration request synchronizer stage 2 never reset
     - proof ``request_sync_reset``
   * - top
     - 23
     - bit 3 of ``|residual[6:0]`` stuck at 1 in tile 3, hypothesis 2, layer 3
     - none, score saturates either way
   * - top
     - 30
     - lane 2 read lookup ``needs_sram`` term stuck at 1
     - none, read moves inside its window
   * - top
     - 90
     - lane 2 configuration acknowledge inverted in its hold term
     - none, repeats an identical landing
   * - top
     - 98
     - lane 2 histogram acknowledge not held in the idle branch
     - none, repeats a command inside its window
   * - top
     - 100
     - lane 1 ``command_clear_q`` never reset
     - none, changes only a cut ``CLEAR``

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - tile
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - top
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20

The new proofs ran in their own folders with ``sby -f -d FOLDER tests/proofs/NAME.sby TASK``:

.. code-block:: text

   request_sync_reset proof  PASS   0.5 s
   request_sync_reset bad    FAIL   0.5 s (assertion fails, as it must)
   output_reset proof        PASS  11.2 s
   output_reset bad          FAIL   0.8 s (assertion fails, as it must)

``make proofs proofs-bad PROOFS_OUT=/var/cache/tarpon-sf/q2/proofs-all`` then passed every proof:

.. code-block:: text

   proofs: all 6 passed
   proofs: all 5 broken variants rejected

The function checks (``signoff run signoff/NAME.toml --only lock,design,bench,coverage -j 3``) passed at both
levels, with every bench run passing and the workload run at ``FIGURE cycles 7377``, as before.

Open items
----------

- No survivor is killed. Tile 91, 96 and top 17 need a test in test mode under a simulator that propagates the
  bypass at once, and the sign-off check still counts them as survivors.
- Tile 21 and top 23 rest on the residual plane, which no proof covers. A proof of the fit's plane relations
  was undecided in ``mutants-c3``.
- Top 100 can be killed only after the interface specification says what a ``CLEAR`` cut by a fabric reset
  does.
- The output proof assumes ``scored``, ``accept`` and ``load`` low in the compute reset instead of proving it on
  the tracker and the configuration link.
- The mutant check was not rerun after this change, since the RTL and testbench are unchanged and the draw
  depends only on them. ``tests/run_bench.sh`` was not run, because the bench check ran the same twelve runs.

Second round
============

The second round proved top 23 with a miter of the lane, tried the same for tile 21 without a result, and
looked again for a port test in the ``registers`` run for top 30, 90, 98 and 100. No test was found, so the
testbench is unchanged and the counts of the draw stay as they were.

Residual lattice
----------------

Both scoring proofs rest on one property of the fit. The shared terms are the halved residual matrix times the
positions, and the slopes are the same matrix times the laterality times the step. The matrix has rank 2, and
its integer column lattice is spanned by (5, -10, 5, 0) and (4, -7, 2, 1). Every half residual
``r = shared - 2 * OFFSET * slope`` of every lane therefore lies on that lattice. The shared terms stay within
64,232 and the slopes within 1,785 (7 times 255), so nothing wraps in the 17-bit and 12-bit buses.

``tests/proofs/lattice_terms.sv`` drives the lanes from free lattice coordinates, limited to what fits the
buses, so a proof over it covers every vector that the fit can give. A formal proof of the lattice property on
``tarpon_tile_fit`` itself did not finish: PDR ran into its 900 s limit and k-induction at depth 4 into 300 s,
and without the modulo-5 relation the base case was still open after a minute. The property rests on the
matrix identity alone.

Top 23
------

``lane_saturation`` compares the lane of hypothesis 2 (``OFFSET`` -2) with its mutant, both fed from the
lattice, and proves their scores equal in every cycle. On the lattice a half residual of -128 in layer 3 gives
``r = (5x - 512, 896 - 10x, 5x - 256, -128)``. For x up to 76 layers 0 and 1 saturate, and from 77 on layer 2
saturates and layers 0 and 1 add far more than the 510 that the saturated sum needs, so the score is 65535
either way. The ``bad`` task sets bit 3 of layer 3's positive half magnitude, which the solver refutes at the
first candidate.

.. code-block:: text

   lane_saturation proof   PASS  302 s (PDR, in make proofs; 196 s in a first run)
   lane_saturation bad     FAIL    0 s (assertion fails at step 4, as it must)

``tests/proofs/score_edits.py`` writes the mutant with the edits of ``mutate.py`` and limits the change to
layer 3, as the sign-off mutant does.

Tile 21
-------

On the lattice, every inner product of two vectors is a multiple of 10 (the basis gives 150, 100 and 70), so an
unsaturated score ``4 r.r`` is a multiple of 40, and two unsaturated scores never differ by 1 to 32. A score of
65520 would need ``15x^2 + 20xy + 7y^2 = 1638``, which has no solution modulo 8, and a score with one
saturated layer is always 65535. The first pair's comparison therefore never depends on bit 5.

Two proofs were written and neither finished within 900 s:

- a miter of ``tarpon_tile_best`` and its mutant, fed by the lanes of hypotheses 0 and 1 on the lattice and six
  free scores (PDR 900 s, k-induction over 4 minutes in its base case),
- a lemma that an unsaturated score of either lane is a multiple of 40 other than 65520 (PDR 900 s).

Both ``bad`` tasks failed as they must: bit 5 stuck at 1 turns a tie towards hypothesis 1 (step 3), and bit 3
set in layer 3's positive half magnitude gives a score that is no multiple of 40 (step 4). Neither proof was
kept in ``tests/proofs``, and tile 21 stays a survivor with the arithmetic argument above. A scratch
enumeration of every lattice point with ``|x|, |y| <= 400`` found no unsaturated score off a multiple of 40, no
score of 65520 and no saturated layer in a score below 65535.

Top 30, 90, 98 and 100
----------------------

The ``registers`` run loads no case, so it has no counts in any histogram and no segments to compare. Each
mutant was checked against what the interface specification states for that stimulus.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What a port shows
     - Why no test in ``registers`` fails it
   * - 30
     - A ``HIST`` read of a bin that was not counted, or that was just written, waits for a read slot.
     - The count is the same. The wait stays within the 257-cycle slot bound of Histogram reads, which the
       specification gives for every read, and no shorter latency is stated for an uncounted bin.
   * - 90
     - Lane 2 lands the same transfer again every other cycle while the request is up.
     - Every repeat carries the same holding register and load flag, so it loads T, the history and the
       segment count with the values they already hold. The repeats end about two cycles after the request
       falls, and a candidate offered after ``BUSY`` reads 0 (Apply) changes none of them before stage 8.
   * - 98
     - Lane 2 issues a read or ``CLEAR`` again while the request is up.
     - With idle lanes a repeat returns the same count, a repeated clear empties an empty histogram, and each
       round takes a few cycles. Under traffic that keeps the read port busy, each repeat can wait for a slot
       again, which could push a read past the 300-cycle bound. That needs lane 2 at full rate with
       histogram updates, which the ``registers`` run cannot produce without candidate vectors.
   * - 100
     - A ``CLEAR`` cut by ``hresetn`` after the ``clk`` side took the request is carried out instead of
       becoming a read of bin 0.
     - The ``registers`` run has only empty histograms, so the clear changes no count. Fabric reset alone does
       not say whether a cut ``CLEAR`` takes effect, so neither outcome can be failed.

Commands and results
--------------------

.. code-block:: text

   signoff run signoff/tarpon_tile.toml --only mutants -j 4 --out OUT/tile
   signoff run signoff/tarpon_sf.toml --only mutants -j 4 --out OUT/top
   signoff run signoff/tarpon_sf.toml --only lock,design,bench,coverage -j 4 --out OUT/func-top
   signoff run signoff/tarpon_tile.toml --only lock,design,bench,coverage -j 4 --out OUT/func-tile
   make proofs proofs-bad PROOFS_OUT=OUT/proofs

Both mutant checks passed their bars with the same survivors as the first round, since the RTL and the
testbench are unchanged (tile in 79 s, top in 310 s). The function checks passed at both levels, with the
workload run at ``FIGURE cycles 7377``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 26 s
   PASS  coverage     9 of 9 items passed, 27 s
   figures: bench_candidates_per_cycle=4 bench_cycles=7377
   proofs: all 7 passed
   proofs: all 6 broken variants rejected

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - tile
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - top
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Closed by, after the second round
   * - tile
     - 21
     - none, arithmetic argument and enumeration; two proofs undecided in 900 s
   * - top
     - 23
     - proof ``lane_saturation``, with the fit's lattice taken from the matrix identity
   * - top
     - 30, 90, 98, 100
     - none, see the table above

Still open
----------

- The lattice property of ``tarpon_tile_fit`` has no formal proof. ``lane_saturation`` takes it as its input
  domain.
- Tile 21 has no proof. A proof will need either more time than the 10-minute budget or a split that hands
  the solver the lattice coordinates of both lanes' scores.
- Top 98 can probably be killed by a read of lane 2 under traffic that keeps its read port busy, checked
  against the 300-cycle bound. That needs histogram updates in a run without a case, with segments that the
  testbench either compares between two lanes fed the same candidates or leaves unchecked. It was not tried.
- The sign-off check still counts all survivors, including the proved ones.
