# Metal-only ECO of the signed-off top
#
# The ECO starts from the signed-off top in ECO_BASE_BUILD and writes to a folder of its own, so that the
# base stays as sign-off read it. ECO_CHANGES is the change list that flow/common/metal_eco.tcl applies, by
# default the control-bit rehearsal, which scripts/eco_map.py writes from its gate list and the base's DEF.
# ECO_SDC holds constraints that a change adds to the base's, read after them. Every folder, change list and
# configuration follows PART, and those of Tarpon-SF keep the names that they had before the derivative.

ECO_PART := $(if $(PART),_$(PART))
ECO_BASE_BUILD ?= $(TOP_BUILD)
ECO_BUILD ?= build/eco/$(TOP_NAME)
ECO_CONFIG ?= signoff/$(TOP_NAME).eco.toml
ECO_CHANGES ?= flow/eco/control_bit$(ECO_PART).changes
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP_NAME).eco
ECO_SDC ?=
ECO_LAYOUT_RUN = env FLOW_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) ECO_LEVEL=top ECO_SDC=$(ECO_SDC) \
  ECO_BASE=$(ECO_BASE_BUILD)/final.odb ECO_CHANGES=$(ECO_CHANGES) $(TOP_LAYOUT)

# Base-layer digest
# A part that has no released digest in BASE_DIGESTS, as the derivative before its release, has its base
# digested into the build. Its base check then only records the base, and the check after the change compares
# the changed GDS with it.
ECO_DIGEST ?= $(or $(wildcard $(BASE_DIGESTS)/$(TOP_NAME).base.txt),build/eco/$(TOP_NAME).base.txt)

.PHONY: eco-base-check eco-route eco-fill eco-gds eco-check eco-signoff eco-crossing-bad

# Compare the base with the committed digest of the signed-off release before the change
# The comparison is a stage of its own, so that it runs again only when the base's GDS or the digest changes.
eco-base-check:
	@if [[ $(ECO_DIGEST) == build/* ]]; then \
	  echo "== eco: no released digest of $(TOP_NAME) in $(BASE_DIGESTS), so $(ECO_BASE_BUILD)/final.gds is digested into $(ECO_DIGEST)"; \
	  $(STAGE) base_digest$(ECO_PART) build/eco $(addprefix -i ,$(ECO_BASE_BUILD)/final.gds scripts/base_layers.py) \
	    -o $(ECO_DIGEST) -- $(BASE_LAYERS) digest $(ECO_BASE_BUILD)/final.gds --top $(TOP) --out $(ECO_DIGEST) || exit 1; \
	fi
	@echo "== eco: base layers of $(ECO_BASE_BUILD)/final.gds against $(ECO_DIGEST)"
	@$(STAGE) base_check$(ECO_PART) build/eco \
	  $(addprefix -i ,$(ECO_BASE_BUILD)/final.gds $(ECO_DIGEST) scripts/base_layers.py) \
	  -o build/eco/base_check$(ECO_PART).txt -- \
	  bash -c 'set -o pipefail; $(BASE_LAYERS) compare $(ECO_BASE_BUILD)/final.gds --top $(TOP) \
	    --digest $(ECO_DIGEST) | tee build/eco/base_check$(ECO_PART).txt'
	@grep -- '-- base: \(PASS\|FAIL\)' build/eco/base_check$(ECO_PART).txt

# Reconnect the spares and route the touched nets again, every cell held where it stands
eco-route: eco-base-check
	@$(STAGE) eco $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BASE_BUILD)/final.odb $(ECO_CHANGES) $(TOP_SDC) $(ECO_SDC) $(TOP_COMMON) flow/common/metal_eco.tcl) \
	  -o $(ECO_BUILD)/routed.odb -o $(ECO_BUILD)/routed.def -o $(ECO_BUILD)/final.v -- \
	  $(ECO_LAYOUT_RUN) flow/common/metal_eco.tcl

# Fill the metal layers again from the new wires
eco-fill: eco-route
	@$(STAGE) fill_gds $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BUILD)/routed.def flow/top/merge_gds.py $(TOP_MACRO_LEFS) $(TOP_MACRO_GDS)) \
	  -o $(ECO_BUILD)/routed.gds -- \
	  $(TOP_MERGE) --def $(ECO_BUILD)/routed.def --top $(TOP) --out $(ECO_BUILD)/routed.gds
	@$(STAGE) fill $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BUILD)/routed.odb $(ECO_BUILD)/routed.gds $(TOP_SDC) $(TOP_COMMON) $(FILL_FILES) \
	    flow/top/fill.tcl) \
	  -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.def -- \
	  env FLOW_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) $(TOP_LAYOUT) flow/top/fill.tcl

# Stream the GDS, with the base's Activ and GatPoly fill as it was signed off
eco-gds: eco-fill
	@$(STAGE) gds $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BUILD)/final.def flow/top/merge_gds.py $(TOP_MACRO_LEFS) $(TOP_MACRO_GDS)) \
	  -o $(ECO_BUILD)/merged.gds -- \
	  $(TOP_MERGE) --def $(ECO_BUILD)/final.def --top $(TOP) --out $(ECO_BUILD)/merged.gds
	@$(STAGE) activ_fill $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BUILD)/merged.gds $(ECO_BASE_BUILD)/final.gds flow/top/activ_fill.py) \
	  -o $(ECO_BUILD)/final.gds -- \
	  $(or $(PYTHON_EXE),python3) flow/top/activ_fill.py --gds $(ECO_BUILD)/merged.gds --top $(TOP) \
	  --out $(ECO_BUILD)/final.gds --base $(ECO_BASE_BUILD)/final.gds

# Compare the ECO'd GDS with the same digest
eco-check: eco-gds
	@echo "== eco: base layers of $(ECO_BUILD)/final.gds against $(ECO_DIGEST)"
	@$(BASE_LAYERS) compare $(ECO_BUILD)/final.gds --top $(TOP) --digest $(ECO_DIGEST)

# Judge the ECO'd top: cells and base layers frozen, the netlist's structure and crossings, the bounds between
# the clocks, electrical rules, slack, DRC and LVS
ECO_CHECKS := frozen,structure,crossings,constrained,electrical,slack,drc,lvs
ECO_SIGNOFF_VARS = -D base=$(ECO_BASE_BUILD) -D eco=$(ECO_BUILD) -D tile=$(TILE_BUILD)

eco-signoff: eco-gds
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) --only $(ECO_CHECKS) --out $(ECO_SIGNOFF_OUT) -j $(THREADS)

# Show that the crossings check rejects the change without its own entry
# The copy of the configuration leaves out the [[crossing]] entry that names the change's new hclk flop, the
# bit_flop row of the table. Its crossing into clk must then be the only unlisted one, and every other item of
# the check must pass.
ECO_CROSSING_BAD := build/checks/eco_crossing$(ECO_PART)
ECO_CROSSING_COPY := $(ECO_CROSSING_BAD)/$(TOP_NAME).eco.toml

define ECO_CROSSING_JUDGE
import csv, json, sys

report, table, flop = sys.argv[1], sys.argv[2], sys.argv[3]
try:
    check = json.load(open(report))["checks"]["crossings"]
    rows = list(csv.reader(open(table), delimiter="\t"))[1:]
except (OSError, KeyError, ValueError) as error:
    print(f"== eco crossing: FAILED, the run left no crossings result ({error})")
    sys.exit(2)
failed = [item for item in check["items"] if item["status"] != "pass"]
for item in failed:
    print(f"-- {item['status']} {item['name']}: {item['text'].split('. ')[0]}")

# Rows of the table: mode, from, its clock, to, its clock, entry
unlisted = [row for row in rows if row[5] == "UNLISTED"]
expected = check["status"] == "fail" and failed and all(item["name"].startswith("unlisted/") for item in failed) \
    and unlisted and all(row[1] == flop for row in unlisted)
sys.exit(0 if expected else 1)
endef
export ECO_CROSSING_JUDGE

eco-crossing-bad: eco-gds
	@mkdir -p $(ECO_CROSSING_BAD)
	@flop=$$(awk -F'\t' '$$1 == "bit_flop" {print $$3}' $(ECO_TABLE)); \
	if [[ -z $$flop ]]; then echo "== eco crossing: FAILED, $(ECO_TABLE) has no bit_flop row"; exit 1; fi; \
	echo "== eco crossing: $(ECO_CONFIG) without the entry of $$flop must fail the crossings check"; \
	awk -v flop="\"$$flop\"" 'BEGIN {RS = ""; ORS = "\n\n"} !(/\[\[crossing\]\]/ && index($$0, flop))' \
	  $(ECO_CONFIG) > $(ECO_CROSSING_COPY); \
	entries=$$(grep -c '^\[\[crossing\]\]' $(ECO_CONFIG)); left=$$(grep -c '^\[\[crossing\]\]' $(ECO_CROSSING_COPY)); \
	if [[ $$left -ne $$((entries - 1)) ]] || grep -qF "\"$$flop\"" $(ECO_CROSSING_COPY); then \
	  echo "== eco crossing: FAILED, the copy holds $$left of $$entries entries"; exit 1; fi; \
	signoff validate $(ECO_CROSSING_COPY) || { echo "== eco crossing: FAILED, the copy cannot be read"; exit 1; }; \
	signoff run $(ECO_CROSSING_COPY) $(ECO_SIGNOFF_VARS) --only crossings --out $(ECO_CROSSING_BAD)/signoff \
	  -j $(THREADS) > $(ECO_CROSSING_BAD)/signoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^SIGNOFF' $(ECO_CROSSING_BAD)/signoff.log; \
	python3 -c "$$ECO_CROSSING_JUDGE" $(ECO_CROSSING_BAD)/signoff/report.json \
	  $(ECO_CROSSING_BAD)/signoff/crossings/crossings.tsv $$flop; judged=$$?; \
	if [[ $$status -eq 1 && $$judged -eq 0 ]]; then \
	  echo "== eco crossing: the crossing from $$flop without its entry was rejected, as it must be"; \
	else \
	  echo "== eco crossing: FAILED, the copy ended with status $$status, and its failures were not the crossing from $$flop alone"; \
	  exit 1; \
	fi

# The connected netlist before detailed routing, whose power at the workload is measured first
ECO_CONNECT_BUILD ?= build/eco/connect$(ECO_PART)
ECO_POWER_OUT ?= build/signoff/$(TOP_NAME).eco.connect

.PHONY: eco-connect eco-power-connect

eco-connect: eco-base-check
	@$(STAGE) eco $(ECO_CONNECT_BUILD) \
	  $(addprefix -i ,$(ECO_BASE_BUILD)/final.odb $(ECO_CHANGES) $(TOP_SDC) $(ECO_SDC) $(TOP_COMMON) flow/common/metal_eco.tcl) \
	  -o $(ECO_CONNECT_BUILD)/final.def -o $(ECO_CONNECT_BUILD)/final.v -- \
	  env FLOW_BUILD=$(ECO_CONNECT_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) ECO_LEVEL=top ECO_STOP=connect ECO_SDC=$(ECO_SDC) \
	  ECO_BASE=$(ECO_BASE_BUILD)/final.odb ECO_CHANGES=$(ECO_CHANGES) $(TOP_LAYOUT) flow/common/metal_eco.tcl

eco-power-connect: eco-connect
	signoff run $(ECO_CONFIG) -D base=$(ECO_BASE_BUILD) -D eco=$(ECO_CONNECT_BUILD) -D tile=$(TILE_BUILD) \
	  --only power --out $(ECO_POWER_OUT) -j $(THREADS)

# Time the paths of the change on the filled ECO'd top
.PHONY: eco-paths
eco-paths: eco-fill
	@$(STAGE) eco_paths $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BUILD)/final.odb $(TOP_SDC) $(ECO_SDC) $(TOP_COMMON) flow/common/eco_paths.tcl) \
	  -o $(ECO_BUILD)/reports/eco_paths.rpt -- \
	  env FLOW_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) ECO_SDC=$(ECO_SDC) $(TOP_LAYOUT) \
	  flow/common/eco_paths.tcl

# Check that the committed change list and table are what the generator writes from the base's DEF, so that a
# rebuilt base that differs stops the ECO, and show that a changed gate list is caught
ECO_GATES ?= flow/eco/control_bit$(ECO_PART).gates
ECO_TABLE ?= flow/eco/control_bit$(ECO_PART).cells.tsv
ECO_MAP = python3 scripts/eco_map.py --def $(ECO_BASE_BUILD)/final.def
ECO_MAP_OUT := build/eco/map$(ECO_PART)

.PHONY: eco-map-check eco-map-check-bad

eco-map-check:
	@mkdir -p $(ECO_MAP_OUT)
	@echo "== eco: $(ECO_CHANGES) and $(ECO_TABLE) against the generator's output from $(ECO_BASE_BUILD)/final.def"
	@$(ECO_MAP) --gates $(ECO_GATES) --out $(ECO_MAP_OUT)/changes --table $(ECO_MAP_OUT)/table.tsv
	@diff -q $(ECO_MAP_OUT)/changes $(ECO_CHANGES) && diff -q $(ECO_MAP_OUT)/table.tsv $(ECO_TABLE) \
	  || { echo "== eco: FAILED, the committed change list or table differs from the generator's output"; exit 1; }
	@echo "== eco: the committed change list and table match"
	@$(MAKE) --no-print-directory eco-map-check-bad

eco-map-check-bad:
	@echo "== eco: a gate list whose first synchronizer flop moves to another group must give another change list"
	@sed 's/^gate sync_stage1 flop near=bit_flop /gate sync_stage1 flop near=1400,300 /' $(ECO_GATES) > $(ECO_MAP_OUT)/bad.gates
	@! cmp -s $(ECO_GATES) $(ECO_MAP_OUT)/bad.gates || { echo "== eco: FAILED, the bad gate list was not made"; exit 1; }
	@$(ECO_MAP) --gates $(ECO_MAP_OUT)/bad.gates --out $(ECO_MAP_OUT)/bad.changes --table $(ECO_MAP_OUT)/bad.tsv > /dev/null
	@if diff -q $(ECO_MAP_OUT)/bad.changes $(ECO_CHANGES) > /dev/null; then \
	  echo "== eco: FAILED, the changed gate list gave the committed change list"; exit 1; \
	else echo "== eco: the changed gate list was caught, as it must be"; fi

# A picture of the change's cells and nets on the ECO'd top
.PHONY: eco-picture
eco-picture: eco-route
	@cd scripts && python3 eco_picture.py --def ../$(ECO_BUILD)/routed.def \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ../,$(filter build/%,$(TOP_MACRO_LEFS))) \
	  $(addprefix --lef ,$(filter-out build/%,$(TOP_MACRO_LEFS))) \
	  --changes ../$(ECO_CHANGES) --table ../$(ECO_TABLE) --png ../build/$(TOP_NAME)_eco.png

# List the GDS layers, and so the masks, that the change touched
.PHONY: eco-masks
eco-masks: eco-gds
	@echo "== eco: layers of $(ECO_BUILD)/final.gds against $(ECO_BASE_BUILD)/final.gds"
	@cd scripts && $(or $(PYTHON_EXE),python3) masks_touched.py ../$(ECO_BASE_BUILD)/final.gds ../$(ECO_BUILD)/final.gds \
	  --top $(TOP) --out ../build/eco/masks_touched$(ECO_PART).tsv

# Rehearse the ECO stage on the signed-off top: the change list against its generator, power before routing,
# the routed change with its sign-off, the crossing without its entry, the base layers, the masks touched, the
# scan checks and a picture
.PHONY: eco-rehearsal
eco-rehearsal:
	$(MAKE) --no-print-directory eco-map-check
	$(MAKE) --no-print-directory eco-power-connect
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-crossing-bad
	$(MAKE) --no-print-directory eco-check eco-masks eco-paths eco-scan-check eco-picture
