# Continuous integration

.PHONY: ci ci-model ci-vectors tile-gate ci-function-tile ci-function-top ci-function-sp

# Run a placement gate check and count the constraint reader's warnings
# Arguments: level build folder, stage, SDC, log file.
define gate_check
	env FLOW_BUILD=$(1) GATE_STAGE=$(2) GATE_SDC=$(3) $(LAYOUT) flow/common/gate_checks.tcl > $(4) 2>&1; \
	status=$$?; \
	grep '^-- ' $(4); \
	warnings=$$(sed -n '/^-- gate: constraints begin/,/^-- gate: constraints end/p' $(4) | grep -c WARNING); \
	sed -n '/^-- gate: constraints begin/,/^-- gate: constraints end/p' $(4) | grep WARNING; \
	if [[ $$warnings -ne 0 ]]; then echo "-- FAIL: $$warnings constraint warnings (a pattern that matches nothing)"; status=1; \
	else echo "-- pass: every constraint matches"; fi
endef

tile-gate: tile-place
	@echo "== gate: placed tile (unconstrained endpoints, unmatched constraints, macros, supplies)"
	@$(call gate_check,$(TILE_BUILD),place,$(TILE_SDC),$(TILE_BUILD)/gate.log); exit $$status
	@echo "== gate: a bad constraint file must be rejected"
	@$(call gate_check,$(TILE_BUILD),place,tests/cases/gate_bad/tarpon_tile.func.sdc,$(TILE_BUILD)/gate_bad.log); \
	if [[ $$status -ne 0 ]]; then echo "== gate: the bad case was rejected, as it must be"; \
	else echo "== gate: FAILED, the bad case passed"; exit 1; fi
	@echo "== gate: registers that lose their clock, not spares, must be rejected"
	@$(call gate_check,$(TILE_BUILD),place,tests/cases/gate_unclocked/tarpon_tile.func.sdc,$(TILE_BUILD)/gate_unclocked.log); \
	if [[ $$status -ne 0 ]] && grep -q -- "-- FAIL: every register but the spares clocked" $(TILE_BUILD)/gate_unclocked.log; then \
	  echo "== gate: the unclocked registers were rejected, as they must be"; \
	else echo "== gate: FAILED, the unclocked registers were not rejected"; exit 1; fi

ci-model:
	@echo "== model: unit tests"
	python3 -m unittest discover -s model

ci-vectors:
	@echo "== vectors: the generator rewrites tests/cases unchanged"
	@rm -rf build/ci/cases && mkdir -p build/ci/cases
	python3 model/gen_cases.py --out build/ci/cases > /dev/null
	@for case in $$(ls build/ci/cases); do \
	  if [[ -d build/ci/cases/$$case ]]; then diff -r build/ci/cases/$$case tests/cases/$$case > /dev/null \
	    || { echo "-- FAIL: tests/cases/$$case differs from the generator's output"; exit 1; }; fi; \
	done; echo "-- pass: every case matches"

ci-function-tile:
	@echo "== function: lock, design, bench, coverage and mutants of the tile"
	signoff run signoff/tarpon_tile.toml --only lock,design,bench,coverage,mutants

ci-function-top:
	@echo "== function: lock, design, bench, coverage and mutants of the top"
	signoff run signoff/tarpon_sf.toml --only lock,design,bench,coverage,mutants

ci-function-sp:
	@echo "== function: lock, design, bench, coverage and mutants of the Tarpon-SF-SP part"
	signoff run signoff/tarpon_sf_sp.toml --only lock,design,bench,coverage,mutants --out build/signoff/tarpon_sf_sp.function

# Every CI step, counted
CI_STEPS := ci-model ci-vectors ci-function-tile ci-function-top ci-function-sp tile-gate tile-equivalence tile-check tile-early top-early reset-check reset-check-bad scan-shift scan-shift-bad proofs proofs-bad idle-table-bad release-table-bad

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "== ci: $$step FAILED"; fi; \
	done; \
	echo "== ci: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# Sign-off of every level from a clean checkout, then the project's own checks
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv, as a release does.
.PHONY: signoff top-signoff
SIGNOFF_LOCK ?= /tmp/tarpon_signoff.lock

top-signoff: top-gds
	@echo "== signoff: whole run of $(TOP_NAME), waiting for $(SIGNOFF_LOCK)"
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's sign-off compares the committed views with those that make handoff writes, so the hand-off
# comes first. The tile is compared with its base-layer digest before the top is built on it. The Tarpon-SF-SP part
# follows on the same tile, and the control-bit rehearsal ends the run on both tops.
signoff:
	$(MAKE) --no-print-directory tile-signoff
	$(MAKE) --no-print-directory tile-base-check
	$(MAKE) --no-print-directory top-route top-gds handoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory base-check base-check-bad
	$(MAKE) --no-print-directory tile-check tile-gate top-clock-check top-flat-timing top-flat-timing-bad reset-check reset-check-bad
	$(MAKE) --no-print-directory handoff-check handoff-check-bad
	$(MAKE) --no-print-directory fill-check-bad lanes-check-bad top-fill-coupling tile-sources-check worst-paths
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=tarpon_tile SCAN_STAGE=final
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=tarpon_sf SCAN_STAGE=final
	$(MAKE) --no-print-directory scan-shift-bad
	$(MAKE) --no-print-directory idle-table-bad
	$(MAKE) --no-print-directory top-route top-gds handoff PART=sp
	$(MAKE) --no-print-directory top-signoff PART=sp
	$(MAKE) --no-print-directory base-check PART=sp
	$(MAKE) --no-print-directory top-clock-check top-flat-timing handoff-check tile-sources-check worst-paths PART=sp
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=tarpon_sf_sp SCAN_STAGE=final
	$(MAKE) --no-print-directory sp-power-budget sp-power-budget-bad
	$(MAKE) --no-print-directory eco-rehearsal
	$(MAKE) --no-print-directory eco-rehearsal PART=sp
	$(MAKE) --no-print-directory sp-power-target sp-power-target-bad
