# Spare cells

# Scan checks of the spare cells
#
# Spare flops are named spare_* and stay off the chains. The floorplan check is shown a spare flop stitched into
# a chain, a scan flop and a plain flop left off the chains, and a spare flop that is correctly left off. The
# scan shift check is shown a copy of the tile's netlist with a spare flop put into one chain.
SPARE_SCAN_OUT := build/checks/spare_scan
SPARE_SCAN_LEVEL ?= tarpon_tile
SPARE_SCAN_STAGE ?= place

.PHONY: spare-scan-check-bad

tile-check: spare-scan-check-bad

# Run the floorplan check on a case and require its status and the lines that give each reason
define spare_scan_case
	@echo "== spares: $(1) must end with status $(2)"
	@python3 scripts/check_floorplan.py --settings tests/cases/$(1)/settings.tcl tests/cases/$(1)/placed.def \
	  > $(SPARE_SCAN_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E -- "-- FAIL|spare flop" $(SPARE_SCAN_OUT)/$(1).log; \
	missing=0; \
	for reason in $(3); do grep -q -- "$$reason" $(SPARE_SCAN_OUT)/$(1).log || { echo "   no line \"$$reason\""; missing=1; }; done; \
	if [[ $$status -eq $(2) && $$missing -eq 0 ]]; then \
	  echo "== spares: $(1) ended with status $(2) for the expected reasons"; \
	else \
	  echo "== spares: FAILED, $(1) ended with status $$status (log $(SPARE_SCAN_OUT)/$(1).log)"; exit 1; \
	fi
endef

spare-scan-check-bad:
	@mkdir -p $(SPARE_SCAN_OUT)
	$(call spare_scan_case,bad_spare_chained,1,"FAIL: every spare flop off the chains (0 of 1): spare_g00_flop0 on chain 0")
	$(call spare_scan_case,bad_unchained_flop,1,"FAIL: every flop a scan flop: lane_spare_q_reg" "FAIL: every scan flop on a chain (4 of 5)")
	$(call spare_scan_case,good_spares,0,"pass: every spare flop off the chains (1 of 1)" "all checks passed")
	@echo "== spares: a spare flop put into a chain of $(SPARE_SCAN_LEVEL) must fail the scan shift"
	@env SIMULATE='$(CHECK_SIMULATE)' python3 scripts/scan_shift/scan_shift.py --level $(SPARE_SCAN_LEVEL) \
	  --stage $(SPARE_SCAN_STAGE) --spare-in-chain --out build/checks/scan_shift_$(SPARE_SCAN_LEVEL)_spare \
	  | tee $(SPARE_SCAN_OUT)/scan_shift.log; status=$${PIPESTATUS[0]}; \
	if [[ $$status -eq 1 ]] && grep -q "FAIL: spare flop spare_chain_flop0 is on the chain" $(SPARE_SCAN_OUT)/scan_shift.log; then \
	  echo "== spares: the spare flop on a chain was rejected, as it must be"; \
	else \
	  echo "== spares: FAILED, the spare flop on a chain ended with status $$status (2: the check could not run)"; exit 1; \
	fi
