# Spare cells

# Scan checks of the spare cells
#
# Spare flops are named spare_* and stay off the chains. The floorplan check is shown a spare flop stitched into
# a chain, a scan flop and a plain flop left off the chains, and a spare flop that is correctly left off. The
# scan shift check is shown a copy of the tile's netlist with a spare flop put into one chain.
#
# A metal-only ECO renames the spare flops that it uses to the registers of the changed RTL. Both checks take
# the ECO's cell table with --used-spares and hold the flops of its flop rows, found by new or old name, to
# the spares' rules. eco-scan-check runs them on the ECO'd top of the part, the floorplan check with the part's
# settings and --scan-only. eco-scan-check-bad gives the option to the cases above and to the cases in
# tests/cases/eco_used_flops, which must end as follows.
#
#   off_chains.def with cells.tsv     the used flop, renamed u_mask.mask_q[0], is off the chains: pass
#   off_chains.def without the table  fails "every flop a scan flop"
#   chained.def with cells.tsv        the used flop is stitched into chain 0: fails "every flop of the ECO off
#                                     the chains" with its name
#   off_chains.def with unknown.tsv   a flop row names no cell: fails "every flop of the ECO found once"
#
# stale.tsv names the plain flop of bad_unchained_flop as the new name of its spare flop, which is still in the
# layout, as in a layout built from an older table. It fails "every flop of the ECO found once".
#
# The scan shift check then runs on copies of the ECO'd top's netlist in build/checks/eco_scan, with the table
# given. A broken chain, a new spare flop in a chain and a flop of the ECO put into a chain must each fail, and
# so must a table whose flops the top does not hold.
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

# Scan checks of the ECO'd top
ECO_SCAN_LEVEL := $(TOP_NAME)
ECO_SCAN_BUILD ?= $(ECO_BUILD)
ECO_USED_SPARES ?= $(ECO_TABLE)
ECO_SCAN_OUT := build/checks/eco_scan$(ECO_PART)
ECO_SCAN_CASES := tests/cases/eco_used_flops
ECO_SCAN_SHIFT = env SIMULATE='$(CHECK_SIMULATE)' python3 scripts/scan_shift/scan_shift.py --level $(ECO_SCAN_LEVEL) \
  --build $(ECO_SCAN_BUILD) --stage final

.PHONY: eco-scan-check eco-scan-check-bad

# Run both checks before judging, so that one failure does not hide the other's result
eco-scan-check:
	@mkdir -p $(ECO_SCAN_OUT)
	@echo "== eco scan: $(ECO_SCAN_BUILD)/final.def against the top's scan targets, flops of the ECO from $(ECO_USED_SPARES)"
	@python3 scripts/check_floorplan.py $(addprefix --settings ,$(TOP_SETTINGS)) --scan-only \
	  $(addprefix --macro-lef ,$(TOP_MACRO_LEFS)) --used-spares $(ECO_USED_SPARES) $(ECO_SCAN_BUILD)/final.def; \
	floorplan=$$?; \
	echo "== eco scan: shift through every chain of $(ECO_SCAN_BUILD)/final.def"; \
	$(ECO_SCAN_SHIFT) --used-spares $(ECO_USED_SPARES) --out $(ECO_SCAN_OUT)/shift; \
	shift=$$?; \
	if [[ $$floorplan -eq 0 && $$shift -eq 0 ]]; then \
	  echo "== eco scan: the ECO'd top passed both scan checks"; \
	else \
	  echo "== eco scan: FAILED, floorplan check status $$floorplan, scan shift status $$shift (2: the check could not run)"; exit 1; \
	fi

# Run the floorplan check with its arguments and require its status and the lines that give each reason
define eco_scan_case
	@echo "== eco scan: $(1) must end with status $(3)"
	@python3 scripts/check_floorplan.py $(2) > $(ECO_SCAN_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E -- "-- FAIL|flops of the ECO|--   " $(ECO_SCAN_OUT)/$(1).log; \
	missing=0; \
	for reason in $(4); do grep -qF -- "$$reason" $(ECO_SCAN_OUT)/$(1).log || { echo "   no line \"$$reason\""; missing=1; }; done; \
	if [[ $$status -eq $(3) && $$missing -eq 0 ]]; then \
	  echo "== eco scan: $(1) ended with status $(3) for the expected reasons"; \
	else \
	  echo "== eco scan: FAILED, $(1) ended with status $$status (log $(ECO_SCAN_OUT)/$(1).log)"; exit 1; \
	fi
endef

# Run the scan shift check on the ECO'd top with its arguments and require status 1 and the lines of each reason
define eco_shift_case
	@echo "== eco scan: $(1) must fail the scan shift"
	@$(ECO_SCAN_SHIFT) $(2) --out $(ECO_SCAN_OUT)/shift_$(1) > $(ECO_SCAN_OUT)/shift_$(1).log 2>&1; status=$$?; \
	grep -E -- "FAIL|put |broke |ECO|matches no|not on a chain" $(ECO_SCAN_OUT)/shift_$(1).log; \
	missing=0; \
	for reason in $(3); do grep -qF -- "$$reason" $(ECO_SCAN_OUT)/shift_$(1).log || { echo "   no line \"$$reason\""; missing=1; }; done; \
	if [[ $$status -eq 1 && $$missing -eq 0 ]]; then \
	  echo "== eco scan: $(1) was rejected, as it must be"; \
	else \
	  echo "== eco scan: FAILED, $(1) ended with status $$status (2: the check could not run, log $(ECO_SCAN_OUT)/shift_$(1).log)"; exit 1; \
	fi
endef

eco-scan-check-bad:
	@mkdir -p $(ECO_SCAN_OUT)
	$(call eco_scan_case,bad_spare_chained,--settings tests/cases/bad_spare_chained/settings.tcl \
	  --used-spares $(ECO_SCAN_CASES)/cells.tsv tests/cases/bad_spare_chained/placed.def,1,\
	  "FAIL: every spare flop off the chains (0 of 1): spare_g00_flop0 on chain 0")
	$(call eco_scan_case,bad_unchained_flop,--settings tests/cases/bad_unchained_flop/settings.tcl \
	  --used-spares $(ECO_SCAN_CASES)/cells.tsv tests/cases/bad_unchained_flop/placed.def,1,\
	  "FAIL: every flop a scan flop: lane_spare_q_reg" "FAIL: every scan flop on a chain (4 of 5)")
	$(call eco_scan_case,good_spares,--settings tests/cases/good_spares/settings.tcl \
	  --used-spares $(ECO_SCAN_CASES)/cells.tsv tests/cases/good_spares/placed.def,0,\
	  "pass: every spare flop off the chains (1 of 1)" "all checks passed")
	$(call eco_scan_case,eco_off_chains,--settings $(ECO_SCAN_CASES)/settings.tcl \
	  --used-spares $(ECO_SCAN_CASES)/cells.tsv $(ECO_SCAN_CASES)/off_chains.def,0,\
	  "pass: every flop a scan flop" "pass: every flop of the ECO off the chains (1 of 1)" \
	  "u_mask.mask_q\[0\] (was spare_g00_flop0)" "all checks passed")
	$(call eco_scan_case,eco_off_chains_without_table,--settings $(ECO_SCAN_CASES)/settings.tcl \
	  $(ECO_SCAN_CASES)/off_chains.def,1,"FAIL: every flop a scan flop: u_mask.mask_q\[0\]")
	$(call eco_scan_case,eco_chained,--settings $(ECO_SCAN_CASES)/settings.tcl \
	  --used-spares $(ECO_SCAN_CASES)/cells.tsv $(ECO_SCAN_CASES)/chained.def,1,\
	  "FAIL: every flop of the ECO off the chains (0 of 1): u_mask.mask_q\[0\] on chain 0")
	$(call eco_scan_case,eco_unknown_flop,--settings $(ECO_SCAN_CASES)/settings.tcl \
	  --used-spares $(ECO_SCAN_CASES)/unknown.tsv $(ECO_SCAN_CASES)/off_chains.def,1,\
	  "FAIL: every flop of the ECO found once (1 of 2): no flop u_sync.sync_stage1_q or spare_g01_flop0")
	$(call eco_scan_case,eco_stale_table,--settings tests/cases/bad_unchained_flop/settings.tcl \
	  --used-spares $(ECO_SCAN_CASES)/stale.tsv tests/cases/bad_unchained_flop/placed.def,1,\
	  "FAIL: every flop of the ECO found once (0 of 1): spare_g00_flop0 beside lane_spare_q_reg")
	$(call eco_shift_case,broken_chain,--used-spares $(ECO_USED_SPARES) --break-chain,\
	  "not on a chain:" "FAIL: reaches an open pin")
	$(call eco_shift_case,spare_in_chain,--used-spares $(ECO_USED_SPARES) --spare-in-chain,\
	  "FAIL: spare flop spare_chain_flop0 is on the chain")
	$(call eco_shift_case,unknown_flop,--used-spares $(ECO_SCAN_CASES)/unknown.tsv,\
	  "flop of the ECO matches no instance: u_mask.mask_q[0] or spare_g00_flop0")

	$(call eco_shift_case,eco_flop_in_chain,--used-spares $(ECO_USED_SPARES) --used-spare-in-chain,"FAIL: flop of the ECO")
	@flop=$$(sed -n 's/^scan_shift: put \(.*\) into chain [0-9]* before .*/\1/p' $(ECO_SCAN_OUT)/shift_eco_flop_in_chain.log); \
	if [[ -n "$$flop" ]] && grep -qF "FAIL: flop of the ECO $$flop is on the chain" $(ECO_SCAN_OUT)/shift_eco_flop_in_chain.log; then \
	  echo "== eco scan: the shift named $$flop on its chain"; \
	else \
	  echo "== eco scan: FAILED, no chain result names the flop of the ECO put into it"; exit 1; \
	fi
