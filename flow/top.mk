# Top level build

include tools/top.mk

TOP := tarpon_sf
TOP_JSON := design.json
TOP_BUILD := build/$(TOP)
TOP_RTL = $(call design_key,$(TOP_JSON),["files"])
TOP_RESETS := rst_n hresetn
TOP_SDC := constraints/$(TOP).func.sdc

# Tile views, made from the most advanced tile database there is
TILE_VIEWS := build/tarpon_tile/views
TILE_VIEW_DB ?= $(lastword $(wildcard $(foreach stage,place cts route final,build/tarpon_tile/$(stage).odb)))
TILE_VIEW_FILES := $(TILE_VIEWS)/tarpon_tile.lef $(TILE_VIEWS)/tarpon_tile_slow.lib

TOP_LAYOUT_RUN = env FLOW_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_LAYOUT)
TOP_COMMON := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl flow/top/settings.tcl \
  flow/top/views.tcl flow/top/scan.tcl flow/top/report.tcl $(TILE_VIEW_FILES) $(LAYOUT_FILES)

# Early sign-off reads the synthesized netlist, or the placed DEF with TOP_EARLY_FROM=place
TOP_EARLY_FROM ?= synth
TOP_EARLY_INPUT = $(if $(filter place,$(TOP_EARLY_FROM)),$(TOP_BUILD)/place.def,$(TOP_BUILD)/synth/synth.v)

.PHONY: top top-synth top-views top-floorplan top-place top-picture top-early

top: top-place top-picture

top-synth:
	@$(STAGE) synth $(TOP_BUILD)/synth \
	  $(addprefix -i ,$(TOP_JSON) $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTHESIZE_FILES)) -o $(TOP_BUILD)/synth/synth.v -- \
	  $(call top_synthesize,$(TOP_BUILD)/synth,$(TOP_SDC),$(TOP_RESETS),$(TOP_RTL))
	@sed -n 's/^-- /   /p' $(TOP_BUILD)/synth/synth.log

# Each corner's view is written in a session of its own. The tile's database comes from its own flow
# (make tile-place or later), which this target does not run.
top-views:
	@test -n "$(TILE_VIEW_DB)" || { echo "== views: no tile database under build/tarpon_tile (make tile-place)"; exit 1; }
	@echo "== views: from $(TILE_VIEW_DB)"
	@for corner in slow typ fast; do \
	  outputs="-o $(TILE_VIEWS)/tarpon_tile_$$corner.lib"; \
	  if [ $$corner = slow ]; then outputs="$$outputs -o $(TILE_VIEWS)/tarpon_tile.lef"; fi; \
	  $(STAGE) views_$$corner $(TILE_VIEWS) -i $(TILE_VIEW_DB) -i flow/top/tile_views.tcl $$outputs -- \
	    env TILE_DB=$(TILE_VIEW_DB) TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER=$$corner \
	    $(TOP_LAYOUT) flow/top/tile_views.tcl || exit 1; \
	done

top-floorplan: top-synth top-views
	@$(STAGE) floorplan $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/synth/synth.v $(TOP_SDC) $(TOP_COMMON) flow/common/tracks.tcl \
	    flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl) \
	  -o $(TOP_BUILD)/floorplan.odb -o $(TOP_BUILD)/floorplan.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/floorplan.tcl

top-place: top-floorplan
	@$(STAGE) place $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_COMMON) flow/top/place.tcl) \
	  -o $(TOP_BUILD)/place.odb -o $(TOP_BUILD)/place.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/place.tcl

top-picture: top-place
	@$(STAGE) picture $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/place.def $(TILE_VIEWS)/tarpon_tile.lef flow/top/picture.tcl) \
	  -o build/$(TOP)_place.png -- \
	  env TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=build/$(TOP)_place.png \
	  $(TOP_PICTURE) flow/top/picture.tcl

top-early: top-$(TOP_EARLY_FROM)
	@echo "== early: sign-off constraints on $(TOP_EARLY_INPUT)"
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY_INPUT) -j $(TOP_THREADS)
