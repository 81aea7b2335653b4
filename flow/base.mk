# Base-layer digests

# The next release may change only Metal1 and above, so the layers below are digested from this release's
# GDS at both levels and each later GDS is compared with them.
BASE_DIGESTS ?= views/base
BASE_BAD ?= build/checks/base_bad
BASE_LAYERS = $(or $(PYTHON_EXE),python3) scripts/base_layers.py
BASE_TILE_GDS = $(TILE_BUILD)/final.gds
BASE_TOP_GDS = $(TOP_BUILD)/final.gds
# Each level as name:cell:GDS, the name giving its configuration and digest
BASE_LEVELS = $(TILE):$(TILE):$(BASE_TILE_GDS) $(TOP_NAME):$(TOP):$(BASE_TOP_GDS)

# Each bad copy and the base layer that its comparison must name
BASE_BAD_CASES := move-cell:Activ.drawing remove-activ-fill:Activ.filler change-nwell:NWell.drawing

# Stop unless sign-off reads the same GDS at each level
signoff_gds = python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' $(1)
define base_same_gds
	@for pair in $(BASE_LEVELS); do \
	  name=$${pair%%:*}; gds=$${pair##*:}; \
	  read=$$($(call signoff_gds,signoff/$$name.toml)) || exit 1; \
	  [[ $$read == $$gds ]] || { echo "== base: FAILED, signoff/$$name.toml reads $$read, not $$gds"; exit 1; }; \
	done
endef

.PHONY: base-digest base-check base-check-bad tile-base-check

base-digest:
	$(base_same_gds)
	@mkdir -p $(BASE_DIGESTS)
	@for pair in $(BASE_LEVELS); do \
	  name=$${pair%%:*}; cell=$${pair#*:}; cell=$${cell%%:*}; gds=$${pair##*:}; \
	  echo "== base: digest of $$gds in $(BASE_DIGESTS)/$$name.base.txt"; \
	  $(BASE_LAYERS) digest $$gds --top $$cell --out $(BASE_DIGESTS)/$$name.base.txt || exit 1; \
	done

base-check:
	$(base_same_gds)
	@status=0; \
	for pair in $(BASE_LEVELS); do \
	  name=$${pair%%:*}; cell=$${pair#*:}; cell=$${cell%%:*}; gds=$${pair##*:}; \
	  echo "== base: $$gds against $(BASE_DIGESTS)/$$name.base.txt"; \
	  $(BASE_LAYERS) compare $$gds --top $$cell --digest $(BASE_DIGESTS)/$$name.base.txt || status=1; \
	done; \
	if [[ $$status -ne 0 ]]; then echo "== base: FAILED, a base layer differs or could not be compared"; exit 1; fi; \
	echo "== base: every base layer matches its digest"

# Compare the rebuilt tile alone, before the top is built on it
tile-base-check:
	@$(MAKE) --no-print-directory base-check BASE_LEVELS=$(TILE):$(TILE):$(BASE_TILE_GDS)

# A bad copy proves nothing unless the untouched GDS passes, so the check runs first.
base-check-bad: base-check
	@mkdir -p $(BASE_BAD)
	@for pair in $(BASE_BAD_CASES); do \
	  case=$${pair%%:*}; layer=$${pair#*:}; \
	  echo "== base: a copy of $(BASE_TOP_GDS) with $$case must be rejected on $$layer"; \
	  $(BASE_LAYERS) mutate $(BASE_TOP_GDS) --top $(TOP) --case $$case --out $(BASE_BAD)/$$case.gds \
	    > $(BASE_BAD)/$$case.log 2>&1 || { cat $(BASE_BAD)/$$case.log; exit 1; }; \
	  grep -v -- '-- base: \(read\|wrote\)' $(BASE_BAD)/$$case.log; \
	  $(BASE_LAYERS) compare $(BASE_BAD)/$$case.gds --top $(TOP) --digest $(BASE_DIGESTS)/$(TOP_NAME).base.txt \
	    >> $(BASE_BAD)/$$case.log 2>&1; status=$$?; \
	  rm -f $(BASE_BAD)/$$case.gds; \
	  grep -- '-- base: \(FAIL\|ERROR\| *in x\)' $(BASE_BAD)/$$case.log; \
	  if [[ $$status -eq 1 ]] && grep -q -- "-- base: FAIL [0-9]*/[0-9]* $$layer:" $(BASE_BAD)/$$case.log; then \
	    echo "== base: $$case was rejected, as it must be"; \
	  else \
	    echo "== base: FAILED, $$case ended with status $$status"; exit 1; \
	  fi; \
	done
