# Tarpon-SF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
STAGE := flow/stage.sh

include tools/tools.mk
include tools/checks.mk
include tools/power.mk
include tests/proofs/proofs.mk
-include flow/top.mk
include flow/sources.mk
include flow/paths.mk
include flow/handoff.mk
include flow/records.mk
include flow/spares.mk
include flow/base.mk
include flow/eco.mk
include flow/antenna.mk
include flow/budget.mk
include ci.mk

# Read a key of a design description
design_key = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); print(" ".join(value) if isinstance(value, list) else value)' $(1))

.PHONY: help
help:
	@echo "Tile targets: tile tile-synth tile-equivalence tile-floorplan tile-place tile-cts tile-recover tile-detail-route tile-fill tile-route tile-gds"
	@echo "              tile-views tile-picture tile-route-picture tile-check tile-early tile-signoff"
	@echo "Top targets are in flow/top.mk."

# Tile
TILE := tarpon_tile
TILE_JSON := designs/$(TILE).json
TILE_BUILD := build/$(TILE)
TILE_RTL = $(call design_key,$(TILE_JSON),["files"])
TILE_RESET = $(call design_key,$(TILE_JSON),["reset"]["port"])
TILE_SDC := constraints/$(TILE).func.sdc
TILE_LAYOUT = env FLOW_BUILD=$(TILE_BUILD) $(LAYOUT)
SPARE_FILES := flow/common/spares.tcl scripts/spare_sites.py
FILL_FILES := flow/common/fill.py flow/common/fill.tcl flow/common/straps.tcl
TILE_COMMON := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl flow/common/net_tree.tcl flow/tile/settings.tcl $(LAYOUT_FILES)

.PHONY: tile tile-synth tile-equivalence tile-floorplan tile-place tile-cts tile-recover tile-detail-route tile-fill tile-route tile-gds tile-views tile-picture tile-route-picture tile-check tile-early tile-signoff fill-check-bad

tile: tile-gds tile-views tile-picture tile-route-picture tile-check

tile-synth:
	@$(STAGE) synth $(TILE_BUILD)/synth \
	  $(addprefix -i ,$(TILE_JSON) $(TILE_RTL) $(TILE_SDC) $(SYNTHESIZE_FILES)) -o $(TILE_BUILD)/synth/synth.v -- \
	  $(SYNTHESIZE) $(TILE) $(TILE_BUILD)/synth $(TILE_SDC) $(TILE_RESET) $(TILE_RTL)
	@sed 's/^/   /' $(TILE_BUILD)/synth/cell_count.rpt

tile-equivalence: tile-place
	@$(STAGE) netlist $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/place.odb flow/common/write_netlist.tcl) -o $(TILE_BUILD)/place.v -- \
	  env NETLIST_STAGE=place $(TILE_LAYOUT) flow/common/write_netlist.tcl
	@$(STAGE) equivalence $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_RTL) $(TILE_BUILD)/place.v $(EQUIVALENCE_FILES)) -- \
	  $(EQUIVALENCE) $(TILE) $(TILE_BUILD) $(TILE_BUILD)/place.v $(TILE_RTL)

tile-floorplan: tile-synth
	@$(STAGE) floorplan $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/synth/synth.v $(TILE_SDC) $(TILE_COMMON) flow/common/tracks.tcl \
	    flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl) \
	  -o $(TILE_BUILD)/floorplan.odb -o $(TILE_BUILD)/floorplan.def -- \
	  $(TILE_LAYOUT) flow/tile/floorplan.tcl

tile-place: tile-floorplan
	@$(STAGE) place $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/floorplan.odb $(TILE_SDC) $(TILE_COMMON) flow/tile/place.tcl $(SPARE_FILES)) \
	  -o $(TILE_BUILD)/place.odb -o $(TILE_BUILD)/place.def -- \
	  $(TILE_LAYOUT) flow/tile/place.tcl

tile-cts: tile-place
	@$(STAGE) cts $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/place.odb $(TILE_SDC) $(TILE_COMMON) flow/tile/cts.tcl) \
	  -o $(TILE_BUILD)/cts.odb -o $(TILE_BUILD)/cts.def -- \
	  $(TILE_LAYOUT) flow/tile/cts.tcl

# Power recovery on the global routes
tile-recover: tile-cts
	@$(STAGE) recover $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/cts.odb $(TILE_SDC) $(TILE_COMMON) flow/common/recover.tcl) \
	  -o $(TILE_BUILD)/recover.odb -o $(TILE_BUILD)/recover.def -- \
	  env RECOVER_LEVEL=tile $(TILE_LAYOUT) flow/common/recover.tcl

tile-detail-route: tile-recover
	@$(STAGE) route $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/recover.odb $(TILE_SDC) $(TILE_COMMON) flow/tile/route.tcl) \
	  -o $(TILE_BUILD)/routed.odb -o $(TILE_BUILD)/routed.def -- \
	  $(TILE_LAYOUT) flow/tile/route.tcl

# Metal fill, computed from the routed tile's GDS and added to the database
tile-fill: tile-detail-route
	@$(STAGE) fill_gds $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/routed.def flow/common/gds.py) -o $(TILE_BUILD)/routed.gds -- \
	  $(STREAM) --def $(TILE_BUILD)/routed.def --top $(TILE) --out $(TILE_BUILD)/routed.gds
	@$(STAGE) fill $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/routed.odb $(TILE_BUILD)/routed.gds $(TILE_SDC) $(TILE_COMMON) $(FILL_FILES) \
	    flow/tile/fill.tcl) -o $(TILE_BUILD)/final.odb -o $(TILE_BUILD)/final.def -- \
	  $(TILE_LAYOUT) flow/tile/fill.tcl

tile-route: tile-fill

tile-gds: tile-route
	@$(STAGE) gds $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/final.def flow/common/gds.py) -o $(TILE_BUILD)/final.gds -- \
	  $(STREAM) --def $(TILE_BUILD)/final.def --top $(TILE) --out $(TILE_BUILD)/final.gds

# Each corner's timing model is written in a session of its own, and the abstract with the slow one.
tile-views: tile-route
	@for corner in slow typ fast; do \
	  outputs="-o $(TILE_BUILD)/views/$(TILE)_$$corner.lib"; \
	  if [[ $$corner == slow ]]; then outputs="$$outputs -o $(TILE_BUILD)/views/$(TILE).lef"; fi; \
	  $(STAGE) views_$$corner $(TILE_BUILD) \
	    $(addprefix -i ,$(TILE_BUILD)/final.odb $(TILE_SDC) $(TILE_COMMON) flow/tile/views.tcl) $$outputs -- \
	    env VIEW_CORNER=$$corner $(TILE_LAYOUT) flow/tile/views.tcl || exit 1; \
	done

# Show that fill which breaks the kit's space to metal is refused before it reaches the database
FILL_BAD := build/checks/fill_bad

fill-check-bad: tile-fill
	@mkdir -p $(FILL_BAD)
	@echo "== fill: a fill 0.30 um from metal must be refused"
	@$(or $(PYTHON_EXE),python3) flow/common/fill.py --gds $(TILE_BUILD)/routed.gds --top $(TILE) \
	  --out $(FILL_BAD)/fill.txt --metal-space 0.30 > $(FILL_BAD)/fill.log 2>&1; status=$$?; \
	grep -- "-- fill: FAIL" $(FILL_BAD)/fill.log; \
	if [[ $$status -eq 1 ]] && grep -q "break the kit's fill rules" $(FILL_BAD)/fill.log; then \
	  echo "== fill: the bad fill was refused, as it must be"; \
	else \
	  echo "== fill: FAILED, the bad fill ended with status $$status"; exit 1; \
	fi

tile-picture: tile-place
	@$(STAGE) picture $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/place.def flow/common/picture.tcl) -o build/$(TILE)_place.png -- \
	  env PICTURE_DEF=$(TILE_BUILD)/place.def PICTURE_PNG=build/$(TILE)_place.png $(PICTURE) flow/common/picture.tcl

# A small picture of the routed tile, for the run records
tile-route-picture: tile-detail-route
	@$(STAGE) route_picture $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/routed.def flow/common/picture.tcl) -o build/$(TILE)_final.png -- \
	  env PICTURE_DEF=$(TILE_BUILD)/routed.def PICTURE_PNG=build/$(TILE)_final.png PICTURE_RESOLUTION=2.0 \
	  $(PICTURE) flow/common/picture.tcl

tile-check: tile-route
	@echo "== check: placed tile against the floorplan and scan targets"
	@python3 scripts/check_floorplan.py --settings flow/tile/settings.tcl \
	  --floorplan $(TILE_BUILD)/floorplan.def $(TILE_BUILD)/place.def
	@echo "== check: routed tile against the same targets"
	@python3 scripts/check_floorplan.py --settings flow/tile/settings.tcl \
	  --floorplan $(TILE_BUILD)/floorplan.def $(TILE_BUILD)/final.def
	@echo "== check: a bad placement must be rejected"
	@python3 scripts/check_floorplan.py --settings tests/cases/bad_floorplan/settings.tcl \
	  tests/cases/bad_floorplan/placed.def; status=$$?; \
	if [[ $$status -eq 1 ]]; then \
	  echo "== check: the bad case was rejected, as it must be"; \
	else \
	  echo "== check: FAILED, the bad case ended with status $$status instead of 1"; exit 1; \
	fi

tile-early: tile-place
	@echo "== early: sign-off constraints and taps on $(TILE_BUILD)/place.def"
	signoff run signoff/$(TILE).toml --early $(TILE_BUILD)/place.def

# Only one whole sign-off may run on the machine at a time, so the run waits for the lock.
SIGNOFF_LOCK ?= /tmp/tarpon_signoff.lock
tile-signoff: tile-gds tile-views
	@echo "== signoff: whole run of $(TILE), waiting for $(SIGNOFF_LOCK)"
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TILE).toml -j $(THREADS) $(SIGNOFF_FLAGS)
