tile-04: whole sign-off of the tile passes
==========================================

The same routed tile as ``tile-03`` was signed off whole again with ``make tile-signoff`` after the top-level
bench was finished (commit bb619da). Three changes separate this run from ``tile-03``, none of them in the tile's
layout:

- the bench's twelve runs now cover the whole specification, with four more mutants caught by new corner phases
  and reset steps;
- two assertions in the top's RTL (the histogram's one-command check and the configuration link's apply check)
  are held off during their domain's reset, because from a random start they fired before the reset had acted;
- the bench drops both resets at 1 ns from a high start, so the asynchronous resets see an edge in the
  gate-level runs.

The three rows of ``signoff/pending`` were removed, since nothing failed under them any more, and the run ended
with SIGNOFF PASS.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tarpon_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Check
     - ``tile-03``
     - ``tile-04``
   * - coverage, lines and branches
     - 80.3%, 78.5%
     - 100%, 100%
   * - mutants caught
     - 23 of 30
     - 28 of 30 (18 of 20 in control logic)
   * - gate-level runs
     - fail from one random start
     - 24 of 24 items pass
   * - setup, hold (ns)
     - +1.108, +0.068
     - +1.108, +0.068
   * - verdict
     - OPEN
     - PASS

The mutant check notes four survivors: ``u_history.older_q`` never reset (the history is always loaded before
``cand_ready`` rises), bit 5 of a score comparison in ``u_best`` (neighbouring hypotheses' scores never differ by
less than 32, so the bit never decides), and the output registers ``u_output.hist_valid`` and
``u_output.bin_accept_q`` never reset (the reset synchronizer holds the reset through a clock edge, at which these
registers take their reset values anyway). The DRC deck ran without the density rules, and the stricter antenna
deck of the kit's notes was not run on the tile alone.
