# Design checks under Poppy
#
# The check scripts name no simulator. They run the command below with {files} and {top} replaced by their
# file list and bench module. The kit's memory models need FUNCTIONAL.

CHECK_THREADS ?= 3
CHECK_SIMULATE = poppy sim -f {files} --top {top} --timescale 1ns/1ps -DFUNCTIONAL \
  --threads 1 --build-threads $(CHECK_THREADS)

.PHONY: reset-check reset-check-bad

# Four-state reset check of the top
reset-check:
	@env SIMULATE='$(CHECK_SIMULATE)' scripts/reset_check/reset_check.sh

# Show that the reset check rejects a register left without reset
reset-check-bad:
	@env SIMULATE='$(CHECK_SIMULATE)' scripts/reset_check/reset_check.sh \
	  --patch tests/cases/reset_check_bad/fifo_count_without_reset.patch --out build/checks/reset_check_bad; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "reset_check: the broken variant was rejected, as it must be"; \
	else \
	  echo "reset_check: FAILED, the broken variant ended with status $$status instead of 1 (2: the check could not run)"; exit 1; \
	fi

.PHONY: scan-shift scan-shift-bad

# Scan shift through every chain of a stitched layout
SCAN_LEVEL ?= tarpon_tile
SCAN_STAGE ?= place

scan-shift:
	@env SIMULATE='$(CHECK_SIMULATE)' python3 scripts/scan_shift/scan_shift.py --level $(SCAN_LEVEL) --stage $(SCAN_STAGE)

# Show that the scan check rejects a chain with one open connection
scan-shift-bad:
	@env SIMULATE='$(CHECK_SIMULATE)' python3 scripts/scan_shift/scan_shift.py --level $(SCAN_LEVEL) --stage $(SCAN_STAGE) \
	  --break-chain --out build/checks/scan_shift_$(SCAN_LEVEL)_broken; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "scan_shift: the broken chain was rejected, as it must be"; \
	else \
	  echo "scan_shift: FAILED, the broken chain ended with status $$status instead of 1 (2: the check could not run)"; exit 1; \
	fi

.PHONY: design-checks
design-checks: reset-check reset-check-bad scan-shift scan-shift-bad
