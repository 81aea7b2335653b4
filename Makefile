# Tarpon-SF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
STAGE := flow/stage.sh

include tools/tools.mk
-include flow/top.mk

# Read a key of a design description
design_key = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); print(" ".join(value) if isinstance(value, list) else value)' $(1))

.PHONY: help
help:
	@echo "Tile targets: tile tile-synth tile-equivalence tile-floorplan tile-place tile-picture tile-check tile-early"
	@echo "Top targets are in flow/top.mk."

# Tile
TILE := tarpon_tile
TILE_JSON := designs/$(TILE).json
TILE_BUILD := build/$(TILE)
TILE_RTL = $(call design_key,$(TILE_JSON),["files"])
TILE_RESET = $(call design_key,$(TILE_JSON),["reset"]["port"])
TILE_SDC := constraints/$(TILE).func.sdc
TILE_LAYOUT = env FLOW_BUILD=$(TILE_BUILD) $(LAYOUT)
TILE_COMMON := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl flow/tile/settings.tcl $(LAYOUT_FILES)

.PHONY: tile tile-synth tile-equivalence tile-floorplan tile-place tile-picture tile-check tile-early

tile: tile-place tile-picture tile-check

tile-synth:
	@$(STAGE) synth $(TILE_BUILD)/synth \
	  $(addprefix -i ,$(TILE_JSON) $(TILE_RTL) $(TILE_SDC) $(SYNTHESIZE_FILES)) -o $(TILE_BUILD)/synth/synth.v -- \
	  $(SYNTHESIZE) $(TILE) $(TILE_BUILD)/synth $(TILE_SDC) $(TILE_RESET) $(TILE_RTL)
	@sed 's/^/   /' $(TILE_BUILD)/synth/cell_count.rpt

tile-equivalence: tile-synth
	@$(STAGE) equivalence $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_RTL) $(TILE_BUILD)/synth/synth.v $(EQUIVALENCE_FILES)) -- \
	  $(EQUIVALENCE) $(TILE) $(TILE_BUILD) $(TILE_RTL)

tile-floorplan: tile-synth
	@$(STAGE) floorplan $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/synth/synth.v $(TILE_SDC) $(TILE_COMMON) flow/common/tracks.tcl \
	    flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl) \
	  -o $(TILE_BUILD)/floorplan.odb -o $(TILE_BUILD)/floorplan.def -- \
	  $(TILE_LAYOUT) flow/tile/floorplan.tcl

tile-place: tile-floorplan
	@$(STAGE) place $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/floorplan.odb $(TILE_SDC) $(TILE_COMMON) flow/tile/place.tcl) \
	  -o $(TILE_BUILD)/place.odb -o $(TILE_BUILD)/place.def -- \
	  $(TILE_LAYOUT) flow/tile/place.tcl

tile-picture: tile-place
	@$(STAGE) picture $(TILE_BUILD) \
	  $(addprefix -i ,$(TILE_BUILD)/place.def flow/common/picture.tcl) -o build/$(TILE)_place.png -- \
	  env PICTURE_DEF=$(TILE_BUILD)/place.def PICTURE_PNG=build/$(TILE)_place.png $(PICTURE) flow/common/picture.tcl

tile-check: tile-place
	@echo "== check: placed tile against the floorplan and scan targets"
	@python3 scripts/check_floorplan.py --settings flow/tile/settings.tcl \
	  --floorplan $(TILE_BUILD)/floorplan.def $(TILE_BUILD)/place.def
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
