# Metal-only ECO of the signed-off top
#
# The ECO starts from the signed-off top in ECO_BASE_BUILD and writes to a folder of its own, so that the
# base stays as sign-off read it. ECO_CHANGES is the change list that flow/common/metal_eco.tcl applies.

ECO_BASE_BUILD ?= $(TOP_BUILD)
ECO_BUILD ?= build/eco/$(TOP)
ECO_CHANGES ?= flow/eco/lane_mask.changes
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP).eco
ECO_SDC := constraints/$(TOP).eco.func.sdc
ECO_LAYOUT_RUN = env FLOW_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) ECO_LEVEL=top ECO_SDC=$(ECO_SDC) \
  ECO_BASE=$(ECO_BASE_BUILD)/final.odb ECO_CHANGES=$(ECO_CHANGES) $(TOP_LAYOUT)

.PHONY: eco-base-check eco-route eco-fill eco-gds eco-check eco-signoff

# Compare the base with the committed digest of the signed-off release before the change
# The comparison is a stage of its own, so that it runs again only when the base's GDS or the digest changes.
eco-base-check:
	@echo "== eco: base layers of $(ECO_BASE_BUILD)/final.gds against $(BASE_DIGESTS)/$(TOP).base.txt"
	@$(STAGE) base_check build/eco \
	  $(addprefix -i ,$(ECO_BASE_BUILD)/final.gds $(BASE_DIGESTS)/$(TOP).base.txt scripts/base_layers.py) \
	  -o build/eco/base_check.txt -- \
	  bash -c 'set -o pipefail; $(BASE_LAYERS) compare $(ECO_BASE_BUILD)/final.gds --top $(TOP) \
	    --digest $(BASE_DIGESTS)/$(TOP).base.txt | tee build/eco/base_check.txt'
	@grep -- '-- base: \(PASS\|FAIL\)' build/eco/base_check.txt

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
	  env FLOW_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_LAYOUT) flow/top/fill.tcl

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
	@echo "== eco: base layers of $(ECO_BUILD)/final.gds against $(BASE_DIGESTS)/$(TOP).base.txt"
	@$(BASE_LAYERS) compare $(ECO_BUILD)/final.gds --top $(TOP) --digest $(BASE_DIGESTS)/$(TOP).base.txt

# Sign off the ECO'd top, with its cells and base layers frozen against the base
eco-signoff: eco-gds eco-handoff eco-synth
	@echo "== signoff: whole run of $(TOP).eco, waiting for $(SIGNOFF_LOCK)"
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP).eco.toml -D base=$(ECO_BASE_BUILD) -D eco=$(ECO_BUILD) \
	  -D tile=$(TILE_BUILD) -D synth=$(ECO_SYNTH) -D handoff=$(ECO_HANDOFF) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) \
	  $(SIGNOFF_FLAGS)

# The connected netlist before detailed routing, whose power at the workload is measured first
ECO_CONNECT_BUILD ?= build/eco/connect
ECO_POWER_OUT ?= build/signoff/$(TOP).eco.connect

.PHONY: eco-connect eco-power-connect

eco-connect: eco-base-check
	@$(STAGE) eco $(ECO_CONNECT_BUILD) \
	  $(addprefix -i ,$(ECO_BASE_BUILD)/final.odb $(ECO_CHANGES) $(TOP_SDC) $(ECO_SDC) $(TOP_COMMON) flow/common/metal_eco.tcl) \
	  -o $(ECO_CONNECT_BUILD)/final.def -o $(ECO_CONNECT_BUILD)/final.v -- \
	  env FLOW_BUILD=$(ECO_CONNECT_BUILD) TILE_VIEWS=$(TILE_VIEWS) ECO_LEVEL=top ECO_STOP=connect ECO_SDC=$(ECO_SDC) \
	  ECO_BASE=$(ECO_BASE_BUILD)/final.odb ECO_CHANGES=$(ECO_CHANGES) $(TOP_LAYOUT) flow/common/metal_eco.tcl

eco-power-connect: eco-connect eco-sources
	signoff run signoff/$(TOP).eco.toml -D base=$(ECO_BASE_BUILD) -D eco=$(ECO_CONNECT_BUILD) -D tile=$(TILE_BUILD) \
	  --only power --out $(ECO_POWER_OUT) -j $(THREADS)

# Hand-off views of the changed part
# The top's hand-off runs on the ECO'd layout into a folder of its own. The abstract and timing models are
# committed under views/eco/, and the netlist and parasitics, which are not committed, are held by a digest.
ECO_HANDOFF ?= build/eco/handoff
ECO_VIEWS := views/eco
ECO_DIGESTED := $(TOP).v $(foreach scene,$(HANDOFF_SCENES),$(TOP)_$(scene).spef)

.PHONY: eco-handoff eco-handoff-copy

eco-handoff: eco-gds
	@$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) TOP_BUILD=$(ECO_BUILD) HANDOFF_LAYOUT=
	@cd $(ECO_HANDOFF) && sha256sum $(ECO_DIGESTED) > $(TOP).digests.txt
	@echo "== eco: digests of the netlist and parasitics in $(ECO_HANDOFF)/$(TOP).digests.txt"

# Copy the changed part's views into the repository, to be committed after a passing sign-off
eco-handoff-copy:
	@$(MAKE) --no-print-directory handoff-copy HANDOFF=$(ECO_HANDOFF) HANDOFF_COMMITTED=$(ECO_VIEWS)
	@cp $(ECO_HANDOFF)/$(TOP).digests.txt $(ECO_VIEWS)/
	@echo "== eco: copied $(TOP).digests.txt into $(ECO_VIEWS)/"

# Time the paths of the change on the filled ECO'd top
.PHONY: eco-paths
eco-paths: eco-fill
	@$(STAGE) eco_paths $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BUILD)/final.odb $(TOP_SDC) $(ECO_SDC) $(TOP_COMMON) flow/common/eco_paths.tcl) \
	  -o $(ECO_BUILD)/reports/eco_paths.rpt -- \
	  env FLOW_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) ECO_SDC=$(ECO_SDC) $(TOP_LAYOUT) flow/common/eco_paths.tcl

# Check that the committed change list and table are what the generator writes from the base's DEF, so that a
# rebuilt base that differs stops the ECO, and show that a changed gate list is caught
ECO_GATES ?= flow/eco/lane_mask.gates
ECO_TABLE ?= flow/eco/lane_mask.cells.tsv
ECO_MAP = python3 scripts/eco_map.py --def $(ECO_BASE_BUILD)/final.def
ECO_MAP_OUT := build/eco/map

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
	@echo "== eco: a gate list whose mask flop of lane 0 moves to another group must give another change list"
	@sed 's/^gate mask0 flop near=568,206 /gate mask0 flop near=1027,211 /' $(ECO_GATES) > $(ECO_MAP_OUT)/bad.gates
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
	  --changes ../$(ECO_CHANGES) --table ../$(ECO_TABLE) --png ../build/$(TOP)_eco.png

# List the GDS layers, and so the masks, that the change touched
.PHONY: eco-masks
eco-masks: eco-gds
	@echo "== eco: layers of $(ECO_BUILD)/final.gds against $(ECO_BASE_BUILD)/final.gds"
	@cd scripts && $(or $(PYTHON_EXE),python3) masks_touched.py ../$(ECO_BASE_BUILD)/final.gds ../$(ECO_BUILD)/final.gds \
	  --top $(TOP) --out ../build/eco/masks_touched.tsv

# Worst paths of the ECO'd top for the release record, from its sign-off's netlist and parasitics
ECO_PATHS_SIGNOFF := build/eco/paths_signoff

.PHONY: eco-worst-paths
eco-worst-paths:
	@test -f $(ECO_SIGNOFF_OUT)/report.json || { echo "== eco: no sign-off of the ECO'd top in $(ECO_SIGNOFF_OUT)"; exit 1; }
	@mkdir -p $(ECO_PATHS_SIGNOFF) && ln -sfn $(abspath $(ECO_SIGNOFF_OUT)) $(ECO_PATHS_SIGNOFF)/$(TOP)
	@$(MAKE) --no-print-directory worst-paths PATHS_LEVELS=top PATHS_SIGNOFF=$(ECO_PATHS_SIGNOFF) PATHS_DIR=build/eco/paths
