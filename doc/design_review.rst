Tarpon-SF design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each hunted
one kind of fault through the whole design, namely ordinary operation, then limits, errors and mode changes, then
budgets. A second reading of the plan added cases S1 to S4, and a review of the routed layouts for the hand-off
added findings C1 to C5, and a reading of release 1.0 as chip integration reads a hard block added findings H1
to H5. Release 1.2 added the power and clock items P1 to P8, and the reading of its plan against its budgets
added V1 to V5. Release 1.3 added the spare cells and the metal-only change (E1, E2), the open findings of
release 1.2 (Q1 to Q4), and a reading of its plan for failures at its budgets, at mode changes and at the next
release's metal-only change (W1 to W5). Release 1.4 added the lane mask by a metal-only change (F1 to F5) and
the findings of its plan's reading (K1 to K5). Release 2.0, the next base with the mask in its RTL, added G1 to
G5 and the findings of its plan's reading (N1 to N4). Each row gives the failing case, its severity, the fix
that the specification now carries, and the bench run or layout report that covers it. Bench runs are named as in
the testbench guide.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All four lanes at one candidate a cycle. A histogram clear after reset held back 256 candidates and one
       readout 256 more, so ``cand_ready`` fell and throughput dropped below 4.0, at a cycle set by the ``hclk``
       phase.
     - high
     - The histogram never touches the candidate stream: a valid vector clears it in one cycle, and AHB reads
       use free read-port cycles or displace one update into a per-bin pending flag, with a bounded wait.
     - runs ``workload`` (4.0 candidates per cycle with reads and a clear) and ``distinct_bins``
   * - R2
     - Hypotheses centred on T as of the candidate's entry cycle. One cycle of delay from a reset, a transfer
       or a clock phase changed the winner, and every later segment differed from vectors written in advance.
     - high
     - Candidate n is centred on T after the decision of candidate n - 12, from a history of T, so results
       depend only on the order of candidates. The model is a transaction model; configuration is applied with
       the lane idle.
     - run ``gaps`` (one sequence back-to-back and with random gaps), gate-level runs
   * - R3
     - Bin 128 updated every cycle while an AHB read slot read it on the edge that wrote it. The macro has no
       conflict handling, so the data was undefined, and its model did not show it.
     - medium
     - Forwarding serves AHB reads as well as updates, the read port never reads a bin written on the same edge,
       and the SRAM wrapper asserts it in simulation.
     - run ``same_bin`` and the wrapper assertion in every run
   * - R4
     - Two configuration writes two ``hclk`` cycles apart, or a fabric reset during a transfer. The ``clk``
       side captured a mix of old and new bits, and readback showed a value that the tile did not use.
     - high
     - A holding register, loaded only while the handshake is idle and cleared by no reset, carries the data;
       an apply during a busy transfer waits with ``ahb_hreadyout`` low.
     - run ``applies`` (back-to-back applies, fabric reset during a transfer)
   * - R5
     - Compute reset released before any transfer. T kept its reset constant, nothing was accepted and T never
       moved; in simulation T was X.
     - high
     - After a compute reset the lane pulls its staged configuration, T loads ``t_init`` through a third input
       of its final select, and ``cand_ready`` rises only then.
     - run ``compute_reset``, gate-level runs from random starts
   * - R6
     - A histogram read pending at a compute reset completed OKAY with 0, because the response was reset while
       the ``hclk`` synchronizer already held the acknowledge.
     - high
     - The response data is not reset by ``rst_n``; the fabric side learns of every compute reset from the pull
       request and ends an unanswered read with ERROR.
     - runs ``compute_reset`` and ``fabric_reset``
   * - R7
     - The tracker update as subtract, shift, add, clamp and select came to 9.5 ns with derate against 8.07 ns.
     - medium
     - The update is computed as ``(16 * T0 + (T << shift) - T) >>> shift`` with one carry-propagate adder, the
       window check in parallel and the accept as the last select.
     - the loop path report of each tile instance after routing; model unit test of the identity for every
       shift; run ``corners``
   * - R8
     - A tile latency of 15 plus two segment registers gave 17 cycles.
     - medium
     - The tile takes 12 cycles and the segment path 2.
     - latency check on every segment in every run
   * - R9
     - 512x32 read data at 7.21 ns leaves about 0.54 ns; an SRAM clock 0.6 ns later than its read-data flops,
       inside the 0.7 ns skew target, fails setup.
     - medium
     - Each SRAM clock pin and its read-data flops hang on the same last buffers, the SRAM 0 to 0.3 ns earlier.
     - the project's clock report for each SRAM, slow-corner setup on the read paths after routing
   * - S1
     - Both resets released together: each lane pulls the default configuration and loads T = 0. Software then
       writes ``t_init`` = 2000 and applies, but T was loaded only once after the reset, so it stays 0 and the
       lane never accepts. Only a pulse on ``rst_n`` could restart it.
     - high
     - An apply carries a ``LOAD_T`` bit. A transfer with it loads T, every history entry and the segment count
       from ``t_init``; the pull after a compute reset always carries it.
     - run ``load_t``; model unit tests of the load
   * - S2
     - An AHB access while ``rst_n`` is held low: a histogram read waited for data that the compute side in
       reset could not send, and a second apply waited for the first, so ``ahb_hreadyout`` stayed low for the
       whole reset and could deadlock a chip whose reset is released over this bus.
     - high
     - The compute reset state is synchronized into ``hclk`` (``IN_RESET``). While it is set, histogram reads end
       with ERROR and applies complete after three wait states; the pull after the reset delivers the staged
       values.
     - run ``compute_reset`` (accesses while ``rst_n`` is low)
   * - S3
     - Laterality 0000 or 1111 moves all four positions alike with time zero, so every hypothesis ties and
       hypothesis 0 wins whatever the muon's time, pulling T early.
     - medium
     - Such candidates are barred: scored, never accepted, with no histogram update. The interface specification
       asks the sender not to send them.
     - run ``corners``; model unit test
   * - S4
     - A write in the first ``hclk`` cycle after ``hresetn`` rises, with ``ahb_hready`` high from another slave,
       was missed while the slave's own reset synchronizer still held it, and later completed OKAY with no
       effect.
     - medium
     - ``hresetn`` must be released synchronously to ``hclk``; it resets the AHB logic directly with recovery and
       removal timed, so the first transfer is taken.
     - run ``fabric_reset`` (first transfer after release, ``ahb_hready`` driven apart from ``ahb_hreadyout``);
       recovery and removal in sign-off timing
   * - C1
     - The compute reset network. The synchronizer and its test-mode bypass stood in the middle of the south
       band, far from ``rst_n``, and the reset reached the flops through chains of small buffers (1,125 after
       the bypass, 32 levels), 3.6 ns of them inside a tile, leaving 0.62 ns of flat margin in shift mode.
     - medium
     - The synchronizer and the bypass stand beside ``rst_n`` at the southwest corner with the tree's root
       buffer. Each level builds its reset as a balanced tree of groups of at most eight by location, one
       subtree a column at the top with repeaters along the south band, held through the repairs.
     - ``top-07-trees`` and ``release-1.0``: 735 buffers in 13 levels at the top, 270 in 4 in each tile, tile
       insertion 0.92 to 1.01 ns, flat shift margin +4.122 ns, removal +0.170 ns
   * - C2
     - The scan enable reached 5,769 pins through 1,038 buffers in 24 levels at placement and 35 after the
       routing repairs, and was never timed, because both modes held it by case analysis.
     - medium
     - The scan enable is built as a planned tree from its pin at both levels, like the reset. The shift
       constraints give it the shift port budget of 10 ns on ``clk`` instead of a case value, so that its
       arrival at every scan flop and clock gate of both clocks is timed at 40 ns.
     - ``top-07-trees`` and ``release-1.0``: 858 buffers in 13 levels at the top, 272 in 4 in each tile,
       worst setup +25.0 ns, worst hold +0.317 ns
   * - C3
     - Mutants that survived were only reasoned in the run records: three at the top (a synchronizer stage
       without reset, a residual bit at the saturation edge, the histogram's read slot) and two or more at the
       tile (the older history entries without reset, a comparator bit that never decides, two output
       registers without reset).
     - low
     - The bench's ``compute_reset`` run ends a short ``rst_n`` pulse between clock edges in test mode, and three
       proofs in ``tests/proofs`` show that the tile's older history entries need no reset. Every mutant that is
       neither caught in sign-off nor proved keeps its reason in the record.
     - ``mutants-c3``: tile 6 proved unobservable (proofs run in CI); top 17 and tile 91, 95 caught under the
       project's simulator but not under the sign-off's; top 23, 31, 91, 100 and tile 19 remain survivors with
       their reasons
   * - C4
     - No run had built both levels from an empty build folder and signed them off in one go.
     - medium
     - ``make signoff`` builds both levels, writes the hand-off views, signs off both levels and runs the
       project's own checks, from a fresh clone with ``build/`` linked to an empty folder.
     - ``release-1.0``
   * - C5
     - The DRC ran the kit's rules without the density rules, and the block holds no metal or active fill.
     - medium
     - Stated in the README, the integration guide and the release record. Fill and the density rules are
       left to the chip's assembly, where the fill of the whole die is drawn.
     - H1 (``release-1.1``)
   * - H1
     - The GDS held no fill and the DRC ran without the kit's density rules, so the block broke the global
       density rules of Activ and of every metal, while chip assembly places it as a hard macro and fills and
       times nothing inside it.
     - high
     - Both levels fill Metal1 to TopMetal2 in their own layouts, in the database, so that extraction and the
       timing models see it. The tile keeps lanes free for the top's straps. Decap cells fill the top's row
       gaps before detailed routing, and the kit's fill script adds Activ and GatPoly fill to the top's GDS.
       Both sign-off configurations run the kit's density rules.
     - ``release-1.1``: DRC with the density rules passes at both levels, top Activ 37.46%, Metal1 to Metal5 39.8 to 44.5%, TopMetal 44.5 and 46.0%; slack with fill (flow) tile +0.983 / +0.072 ns, top +0.696 / +0.084 ns
   * - H2
     - Both hand-off constraint files sourced the sign-off command's SDC helper, so no chip-level timer could
       read them.
     - medium
     - ``make handoff`` writes each mode's hand-off SDC as plain SDC, with the helper's result resolved for the
       routed block, and the view check reads it where the helper is not defined and compares every port's
       slack with the project's own constraints.
     - ``release-1.1`` (``make handoff-check``, and ``handoff-check-bad`` with an SDC that still sources the
       helper)
   * - H3
     - The timing models covered the functional mode only, and ``rst_n`` showed as a setup arc against
       ``clk`` that credited the block's clock latency.
     - medium
     - Four models, functional and shift at both corners. ``rst_n`` has no arc in the functional models and
       recovery and removal on ``clk`` in the shift models, and ``hresetn`` has recovery and removal on
       ``hclk``. The view check holds each model to the flat timing of its mode and corner.
     - ``release-1.1`` (``make handoff-check``; ``handoff-check-bad`` plants a wrong ``rst_n`` arc and a wrong
       ``scan_out`` delay)
   * - H4
     - ``hresetn`` was buffered by the repairs, not built as a planned tree.
     - low
     - ``hresetn`` gets a port buffer and a balanced tree of groups of at most eight, held through the repairs,
       like the compute reset.
     - ``release-1.1``: 396 ends through 57 buffers in 2 levels, insertion 0.849 ns, recovery +5.832 ns, removal +0.287 ns (flat, both modes)
   * - H5
     - ``make handoff-check`` only warned when the tile's sign-off run that it reads was made on another tile
       layout.
     - low
     - The view check and the flat timing stop on a tile run whose recorded layout differs from the current one.
     - ``release-1.1`` (``make tile-inputs-bad``)
   * - P1
     - The power at the full-rate workload (78.9 mW) had no breakdown, so no change could name the part it
       attacks or its expected saving.
     - medium
     - ``scripts/power_breakdown.py`` splits sign-off's power by unit and by kind (the registers' clock pins apart
       from their data) and counts each register group's load condition on the workload bench. Gating the held
       groups can save 1.63 mW, under the 3.90 mW the goal needs, so the clock tree and sizing rows are needed too.
     - run ``power-01``
   * - P2
     - The top's ``clk`` tree had 9 to 17 levels, and its insertion moved by 0.33 to 0.54 ns with small changes
       of placement or tile views.
     - medium
     - A trunk of ``sg13g2_buf_16`` from the southwest pin to twelve taps, the tree builder below the taps only,
       a planned tree behind each clock gate, and pads that bring each tap to the latest group, each tile early
       by its own insertion. Taps over the fanout limit get a level of their own.
     - run ``top-09-clock-distribution`` (four pairings of ``top-08``); ``release-1.2`` (clock report, flat timing)
   * - P3
     - Register groups with a hold mux on a free clock were clocked every cycle while they load rarely (the
       slave's staging registers in 0.09% of ``hclk`` cycles).
     - medium
     - Clock gates with their test enable on ``scan_en`` for the staging registers of each lane, the histogram
       links' command copies on both clocks, the histograms' read bin and the tile's pending and segment counts
       (RTL freeze now at 97d7951), 1.20 mW of the 1.45 mW that the top's held groups could save. The rest,
       0.25 mW in groups of one to three flops and the slave's ten-flop address register (0.03 mW), keeps its
       hold muxes, since a gate's own clock power, about two thirds of a flop's, takes a large part of so small
       a saving.
     - run ``power-01`` (P1 rows named in commit 97d7951); ``release-1.2`` (bench, equivalence, power)
   * - P4
     - The clock tree leaves of both levels were larger than their loads need.
     - low
     - A recovery stage after the tile's clock tree and the top's global routes makes each leaf one size
       smaller while its registers' clock slew stays within 150 ps at the slow corner, then repairs hold back.
       Logic downsizing was tried and saved nothing measurable.
     - run ``power-02-recovery``; ``release-1.2``
   * - P5
     - The power of the block in the cosmic and calibration runs, where most cycles carry no candidate, was not
       known.
     - low
     - ``make idle-power`` runs the final netlists under the simulator for the workload, the bench's ``gaps`` run
       and an idle stimulus of configured lanes, and OpenSTA gives the power with the flow's parasitics.
     - ``release-1.2`` (figures only, not goals)
   * - P6
     - The tile's supply feed points stood 50 um apart, where release 1.0's straps crossed the tile, not where
       the top's straps cross it since release 1.1.
     - low
     - ``scripts/tile_power_sources.py`` writes the points from the top's strap rule and stops on a grid that
       leaves one of the tile's strap lanes unfed (``make tile-sources-check`` with a bad top grid).
     - run ``tile-05-feed-points``; ``release-1.2`` (tile IR check)
   * - P7
     - The run records gave the worst slack but not the worst paths.
     - low
     - ``make worst-paths`` lists the worst three setup and hold paths of the tile, the top alone and the flat
       top in both modes, with clock arrivals, stages, cell and wire delay and what limits each.
     - ``release-1.2`` (release record)
   * - P8
     - A release tag went missing, and nothing else identified the release's commit.
     - low
     - The README's release table gives each release's commit, clean-build run and verdict.
     - README, section Releases
   * - V1
     - A first power goal of 71.0 mW lay beyond what the clock tree, gating and sizing can reach while the SRAMs
       carry every access.
     - high
     - The goal is 75.0 mW, and P1 ends with a ceiling.
     - run ``power-01``
   * - V2
     - Half the power figure, the tiles' own runs, was measured outside the locked limits, and a window, a corner
       or a macro figure could lower it.
     - high
     - Workload, mode and corner are pinned at both levels, the power window must cover at least 95% of the run,
       and the configurations set no power key but the feed points.
     - ``release-1.2`` (power and goals of both levels)
   * - V3
     - A trunk balanced at its branch points makes the tiles' registers late by the tile's own insertion and
       splits the SRAMs from their read flops.
     - medium
     - Each tap is trimmed from its sinks' arrivals, the tiles counted with their views' insertion, and each SRAM
       keeps its branch with its read flops. The figures come from the flat clock report.
     - run ``top-09-clock-distribution``; ``release-1.2`` (clock report)
   * - V4
     - A stability run on unchanged inputs proves nothing, and a tree built before the gating and the recovery is
       not the one that ships.
     - medium
     - The work went bottom up (tile gating and recovery, tile views, top gating, the distribution, the top's
       recovery), and the final distribution script was run on the four pairings of ``top-08``.
     - run ``top-09-clock-distribution``, section Stability
   * - V5
     - Counting data changes instead of load conditions picks registers that cannot be gated.
     - medium
     - P1 counts each group's load condition from the RTL's enables and the gates' clock activity, and leaves
       synchronizers, T and the SRAM read flops ungated by rule.
     - run ``power-01``
   * - E1
     - A change after the base layers are made needs a full re-spin, since neither level has spare cells.
     - high
     - Groups of spare flops, logic, mux, xor, buffer, hold delay and diodes within 100 um of every tile cell and
       110 um of every top cell, inputs on tie cells of at most eight inputs, flops clocked behind spare clock
       gates held off and reset by their region's tree (specification, Spare cells).
     - ``release-1.3`` (Spare cells)
   * - E2
     - A metal-only change could move a cell or change a base layer unseen, and a rebuilt base could differ from
       the signed-off one.
     - high
     - A scripted ECO stage that keeps every cell, refills the metal and keeps the base's Activ and GatPoly fill,
       judged by sign-off's ``frozen`` check and compared with committed digests of the signed-off base layers.
     - run ``eco-01-rehearsal``; ``release-1.3`` (Base-layer digests)
   * - Q1
     - The ``scan_en`` tree went unplanned at the top (30 levels, 8.46 ns), because synthesis put an inverter on
       the port.
     - medium
     - The planner gives the inverted sinks a tree of their own below one inverter at the root.
     - ``release-1.3`` (flat timing, ``scan_en``)
   * - Q2
     - Mutants of the new draw survived, three of them not analysed.
     - medium
     - Proofs for the five that no port sees, reasons for the five that stay.
     - run ``mutants-r13``
   * - Q3
     - A substitution broke two cells of a release record's table, and nothing caught it.
     - low
     - Generators for the record's tables that stop on an unparsed or unexpanded field, each with a bad case.
     - ``make idle-table-bad``, ``make release-table-bad``
   * - Q4
     - The planned trunk spread 0.112 and 0.115 ns on global routes over four pairings.
     - low
     - Measured again on this release's placement: 0.024 and 0.049 ns.
     - run ``top-10-trunk-stability``
   * - W1
     - Spare flops with a tied clock are unclocked registers, while a clock load for each group would cost about
       1.4 mW against a margin of 0.40 mW.
     - high
     - Spare flops behind a few spare clock gates held off: 22 gates (3 in each tile, 10 at the top), 42 uW of the spares'
       own power.
     - ``release-1.3`` (Spare cells, power)
   * - W2
     - Spare scan flops off the chains fail the scan checks, and spares inserted before the stitching join the
       chains.
     - medium
     - Chains stitched first, spares as plain flops, and scan and gate checks that know them by name, with bad
       cases.
     - ``make tile-check``, ``make tile-gate``, ``make spare-scan-check-bad``
   * - W3
     - The runs stand at the design check's limit, and the bench may not reach inside the design.
     - medium
     - New tests only in the run that reads no locked case, proofs under ``tests/proofs`` where no port can see.
     - run ``mutants-r13``
   * - W4
     - Tree leaves and tie cells at their fanout limit leave no load for a change, and a rehearsal of an inverter
       pair connects no clock or reset.
     - medium
     - Spare flops wired to clock and reset already, tie cells at eight inputs, a rehearsal of the control-bit
       case.
     - run ``eco-01-rehearsal``
   * - W5
     - Comparing an ECO's GDS with a rebuild of the base proves nothing if the rebuild differs from the
       signed-off base.
     - medium
     - Committed digests of the signed-off base layers, checked before and after the ECO, with bad cases on
       cells, fill and wells.
     - ``make base-check-bad``; run ``eco-01-rehearsal``
   * - F1
     - Software cannot leave a noisy or dead quarter of the chamber out without stalling the hit-pairing block or
       filling that lane's histogram.
     - medium
     - ``MASK`` at 0x038 in ``hclk``, each bit synchronized into ``clk`` on the compute reset, a masked lane's
       candidates discarded before its FIFO with ``cand_ready`` unchanged, a stated window of 4 ``clk`` cycles and
       each reset's effect.
     - bench run ``registers`` of the patched copy; ``release-1.4`` (bench, equiv, rtl)
   * - F2
     - A change asked for as an ECO could be judged against the base's RTL and bench, or leave its crossing,
       views and scan state unchecked.
     - high
     - A patch applied to a copy, a design file and configuration of the ECO's own, the changed RTL synthesized
       as ``files.synth``, spares renamed to their registers, the crossing constrained and listed, views under
       ``views/eco/``, scan checks that know the spares used.
     - ``release-1.4`` (sign-off of ``tarpon_sf.eco``, ``make eco-scan-check``)
   * - F3
     - Turning spare clock gates on could spend the power goal's margin, and long nets to the lanes could break
       slew or antenna rules.
     - high
     - One gate of each clock in the slave's corner, unused leaves and flops stopped, power measured on the
       connected netlist before routing, repeaters on the way north, the layers touched listed.
     - ``release-1.4`` (power, ``make eco-masks``); ``make eco-power-connect``
   * - F4
     - The mask could be untested inside the bench's twelve runs, or break the locked cases.
     - medium
     - Tests in ``registers`` with a generated case of its own, mutants and coverage on the patched RTL, gate
       simulation on both netlists, the ECO's function checks in CI.
     - ``release-1.4`` (bench, coverage, mutants, gatesim); CI step ``ci-function-eco``
   * - F5
     - The top's ``clk`` skew rose in release 1.3 with no cause found, and the stricter antenna deck and the idle
       power were not run on it.
     - low
     - The cause traced to the spare gates counted as tree sinks and to the recovery stage's downsized leaves in
       front of clock gates.
     - run ``top-11-skew-trace``; ``release-1.4`` (antenna, idle power)
   * - K1
     - Mask bits in the unused bits of a staging register would be written at random by the locked ``applies``
       case.
     - high
     - A new address with its error decode.
     - bench run ``registers`` of the patched copy
   * - K2
     - The ECO's configuration named the base's design file, so ``rtl`` would fail and the bench would not see
       the mask.
     - high
     - A design file of the ECO naming the patched copy, which make writes first.
     - ``release-1.4`` (design, rtl)
   * - K3
     - A full FIFO cannot be reached at the ports, and the bench stands at twelve runs.
     - medium
     - Tests at full rate and after a compute reset, in ``registers``.
     - bench run ``registers`` of the patched copy
   * - K4
     - One set of committed views cannot hold both parts without failing one configuration's ``rebuilt`` check.
     - medium
     - The changed part's views under ``views/eco/``.
     - ``release-1.4`` (rebuilt of both configurations)
   * - K5
     - Synchronizers near each FIFO would turn on up to four ``clk`` spare gates, over the power goal.
     - high
     - The register and synchronizers behind one gate of each clock in the slave's corner, measured before
       routing.
     - ``make eco-power-connect``; ``release-1.4`` (power)
   * - G1
     - The function that ships was a patch beside the RTL, its register behind no clock gate, its flops off the
       scan chains, and two of its behaviours (a segment-emitting candidate inside the window, the compute
       reset clearing the ``clk`` copies) were not checked.
     - high
     - The mask in ``rtl/`` behind a clock gate of its own, its flops on the chains, the bench's mask tests in
       ``registers`` with probes inside the window that must be kept whole or discarded whole, and a proof that
       the compute reset clears both synchronizer stages.
     - ``release-2.0b`` (bench, coverage, mutants, gatesim, scan shift); proof ``lane_mask_reset``
   * - G2
     - A base built from the patched netlist would keep the ECO's spare-cell logic and its views.
     - high
     - The top synthesized, placed, routed, filled and signed off again in the release 1.3 floorplan, with new
       views and base-layer digests and the tile as released.
     - ``release-2.0b`` (rebuilt, base check of both levels, flat timing)
   * - G3
     - The spare clock gates steered the tree's balance as sinks with nothing below them, and the recovery stepped
       down leaves in front of clock gates unjudged (skew 0.481 ns in release 1.3).
     - medium
     - The spare gates join the tree at a branch after it is built, and the recovery judges a clock gate's clock
       pin, both top settings.
     - run ``top-12-spare-gates``; ``release-2.0b`` (clock report, clocks)
   * - G4
     - Spare kinds that no change used took area, and the rehearsal's hold fix needs a delay cell in reach.
     - medium
     - Groups of the kinds that the lane mask used with a delay cell and a diode, the ten spare gates of release
       1.3, and the rehearsal repeated on the new base.
     - ``release-2.0b`` (placement); run ``eco-02-rehearsal``
   * - G5
     - The power goal's margin was 0.12 mW in release 1.4.
     - high
     - Each item measured apart, the mask register behind a gate, the spare gates' own wires behind their
       gates.
     - ``release-2.0b`` (power); run ``top-12-spare-gates``; ``make idle-power`` (workload with lane 0 masked)
   * - N1
     - The tree and recovery fixes live in scripts that the tile also runs, so the tile's rebuild could leave its
       digest.
     - high
     - Both behind top settings, the tile compared with its digest before the top is built.
     - ``release-2.0b`` (``make tile-base-check``)
   * - N2
     - Dropping the delay cells would leave the control-bit rehearsal's hold miss with no fix in metal.
     - medium
     - A delay cell and a diode kept in every group.
     - run ``eco-02-rehearsal``
   * - N3
     - A skew target of 0.42 ns lay below the one rebuild of the fix.
     - low
     - At most 0.45 ns, the sinks at both ends named above 0.42 ns.
     - run ``top-12-spare-gates``; ``release-2.0b`` (clock report)
   * - N4
     - The restored leaves and more spare gates would spend the power margin.
     - high
     - A figure per item and no more spare gates than release 1.3.
     - ``release-2.0b`` (power by item)
   * - D1
     - The derivative's FIFO on single-port banks must keep every port's cycle behaviour and fit the power
       target of 72.5 mW.
     - high
     - A budget item by item before the RTL, entries alternating between the banks with a register per bank,
       the write at e + 1 or e + 2 and reads that never wait, one read register behind the bank select, the
       variant chosen by the part's file list, and the proof ``fifo_sp_order``.
     - Tarpon-SF-SP power budget (72.468 mW estimated); ``ci-function-sp`` (bench 16/16, coverage, mutants);
       ``make proofs``; run ``sp-01-first-layouts``. Sign-off of the part is open.
   * - D2
     - The banks are wider than a column and would cover the lanes' crossings and the trunk's risers.
     - high
     - Two pairs of bank rows, a corridor of at least 74 um for each lane through all four rows, the risers turned
       into the corridors, a second row of north taps, the pins read from the released abstract.
     - run ``sp-01-first-layouts`` (global route without overflow). The digest and the rebuild compared with it
       are open.
   * - D3
     - The derivative must close sign-off, the project's checks and the power target.
     - high
     - The flow of Tarpon-SF with the part's settings, the checks run per part.
     - open: the part's one whole sign-off failed electrical, clocks and record (run ``sp-01-first-layouts``);
       electrical and clocks are mended, and the whole sign-off of the new layout is OPEN on the record alone
       (run ``sp-02-routed-repairs``); power (73.745 mW against 72.5 mW) and the clean build are open.
   * - L1
     - The flat timing check loaded both corners in one session, so the fast corner's hold took slow delays.
     - high
     - One corner a session in the flat check for both parts, with a bad case that fails only alone; the
       derivative's repair stages with the fast corner alone were tried and are off (setup fell to -3.7 ns).
     - ``make top-flat-timing-bad``; run ``sp-01-first-layouts``; the repair stages' item is open.
   * - L2
     - The control-bit rehearsal ran in a development build, with its crossing undeclared.
     - medium
     - The crossing declared in each part's ECO configuration and judged (``eco-crossing-bad``), the
       rehearsal per part and in ``make signoff``.
     - run ``eco-03-both-parts``; the rehearsal in a release build of 2.1 is open.
   * - L3
     - The stricter antenna deck was not run on release 2.0.
     - medium
     - The deck on the GDS of release 2.0's clean build.
     - run ``sp-01-first-layouts`` (release 2.0 top: 0 markers in 31 categories, 873 s); the derivative's GDS
       is open.
   * - L4
     - ``make mask-paths`` read like a check.
     - low
     - The README and the make file call it a report.
     - README, Building and testing
   * - M1
     - Four banks abreast leave 105 um for about 264 crossing signals a row and cover the trunk's riser.
     - high
     - As D2.
     - run ``sp-01-first-layouts``
   * - M2
     - The 72.0 mW target left out the read flops, the bank buffer and the wider data-in pins.
     - high
     - The budget of D1 with one read register, no bank buffer, and a register per bank so that its data-in pins
       change only for its own entries.
     - Tarpon-SF-SP power budget
   * - M3
     - Alternating banks collide in every full-rate cycle, and a waiting read or a backlog-only branch breaks
       the locked bench or its coverage.
     - high
     - Reads never wait, a waiting write goes at the next edge, one rule with and without a backlog.
     - Tarpon-SF specification, section FIFO on single-port banks; proof ``fifo_sp_order``; ``ci-function-sp``
   * - M4
     - Rerunning the rehearsal only on the derivative leaves release 2.0's finding open.
     - medium
     - Both tops rehearsed, each with its crossing declared.
     - run ``eco-03-both-parts``
