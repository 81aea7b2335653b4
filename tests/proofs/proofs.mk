# Formal proofs
#
# Each NAME.sby holds a task proof (or no tasks at all), and those in PROOFS_BAD also a task bad that breaks
# the property and must end in a counterexample. A proof passes only when SymbiYosys reports PASS in prove
# mode; an unknown result, an error, a missing tool or the time limit fails it.

PROOFS := hist_saturation history_reset tile_load_first config_valid output_reset request_sync_reset lane_saturation lane_mask_reset fifo_sp_order
PROOFS_BAD := history_reset tile_load_first config_valid output_reset request_sync_reset lane_saturation lane_mask_reset fifo_sp_order
PROOFS_OUT ?= build/proofs
PROOFS_TIME ?= 1800
PROOFS_TOOLS := sby yosys yices-smt2 yosys-abc

.PHONY: proofs proofs-bad proofs-tools

proofs-tools:
	@for tool in $(PROOFS_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "proofs: $$tool is missing"; exit 1; }; \
	done

# Run every proof
proofs: proofs-tools
	@mkdir -p $(PROOFS_OUT); failed=""; \
	for proof in $(PROOFS); do \
	  task=""; grep -q '^\[tasks\]' tests/proofs/$$proof.sby && task=proof; \
	  folder=$(PROOFS_OUT)/$$proof$${task:+_$$task}; \
	  echo "proofs: $$proof running"; \
	  timeout $(PROOFS_TIME) sby -f -d $$folder tests/proofs/$$proof.sby $$task > $$folder.log 2>&1; \
	  status=$$?; \
	  verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then \
	    echo "proofs: $$proof pass"; \
	  else \
	    echo "proofs: $$proof FAIL ($${verdict:-no verdict}, status $$status, see $$folder.log)"; \
	    failed="$$failed $$proof"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs: failed:$$failed"; exit 1; fi; \
	echo "proofs: all $(words $(PROOFS)) passed"

# Show that each proof finds a counterexample in its broken variant
proofs-bad: proofs-tools
	@mkdir -p $(PROOFS_OUT); failed=""; \
	for proof in $(PROOFS_BAD); do \
	  folder=$(PROOFS_OUT)/$$proof\_bad; \
	  echo "proofs: $$proof broken variant running"; \
	  timeout $(PROOFS_TIME) sby -f -d $$folder tests/proofs/$$proof.sby bad > $$folder.log 2>&1; \
	  status=$$?; \
	  verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = FAIL ]; then \
	    echo "proofs: $$proof broken variant rejected, as it must be"; \
	  else \
	    echo "proofs: $$proof FAILED, the broken variant ended $${verdict:-without a verdict} (status $$status, see $$folder.log)"; \
	    failed="$$failed $$proof"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs: broken variants not rejected:$$failed"; exit 1; fi; \
	echo "proofs: all $(words $(PROOFS_BAD)) broken variants rejected"
