# Top level build

include tools/top.mk

# Part: empty for Tarpon-SF, sp for Tarpon-SF-SP
# Both parts have the top module tarpon_sf. Each has its own design file, settings, build folder and views.
PART ?=
TOP := tarpon_sf
TOP_NAME := $(TOP)$(if $(PART),_$(PART))
TOP_JSON := $(if $(PART),designs/$(TOP_NAME).json,design.json)
TOP_BUILD := build/$(TOP_NAME)
TOP_SETTINGS := flow/top/settings.tcl $(if $(PART),flow/top/settings_$(PART).tcl)
TOP_PART_ENV := $(if $(PART),TOP_PART=$(PART))
TOP_RTL = $(call design_key,$(TOP_JSON),["files"])
TOP_RESETS := rst_n hresetn
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc

# Tile views
# The tile's own flow writes them from the routed tile (make tile-views), one corner a session. The top only
# reads them, so that every level times the tile by the same files.
TILE_VIEWS := build/tarpon_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/tarpon_tile.lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/tarpon_tile_$(corner).lib)

TOP_LAYOUT_RUN = env FLOW_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) $(TOP_LAYOUT)
TOP_COMMON := flow/common/kit.tcl flow/common/stage.tcl flow/common/straps.tcl flow/common/scan.tcl flow/common/net_tree.tcl $(TOP_SETTINGS) \
  flow/top/views.tcl flow/top/scan.tcl flow/top/report.tcl $(TILE_VIEW_FILES) $(LAYOUT_FILES)

# Early sign-off reads the synthesized netlist, or the placed DEF with TOP_EARLY_FROM=place
TOP_EARLY_FROM ?= synth
TOP_EARLY_INPUT = $(if $(filter place,$(TOP_EARLY_FROM)),$(TOP_BUILD)/place.def,$(TOP_BUILD)/synth/synth.v)

.PHONY: top top-synth top-views top-floorplan top-place top-cts top-clock-check top-global-route top-recover top-detail-route
.PHONY: top-cts-hold top-global-route-hold top-eco-repair top-eco-hold
.PHONY: top-shift-hold top-eco top-fill top-route top-gds top-flat-timing top-flat-timing-bad tile-inputs-bad
.PHONY: top-picture top-route-picture top-early top-fill-coupling lanes-check-bad

top: top-gds top-picture top-route-picture top-clock-check top-flat-timing

top-synth:
	@$(STAGE) synth $(TOP_BUILD)/synth \
	  $(addprefix -i ,$(TOP_JSON) $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTHESIZE_FILES)) -o $(TOP_BUILD)/synth/synth.v -- \
	  $(call top_synthesize,$(TOP_BUILD)/synth,$(TOP_SDC),$(TOP_RESETS),$(TOP_RTL))
	@sed -n 's/^-- /   /p' $(TOP_BUILD)/synth/synth.log

# Check that the tile's views are there. This target runs none of the tile's flow.
top-views:
	@for view in $(TILE_VIEW_FILES); do \
	  test -f $$view || { echo "== views: $$view is missing (make tile-views)"; exit 1; }; \
	done
	@echo "== views: tile views in $(TILE_VIEWS)"

top-floorplan: top-synth top-views
	@$(STAGE) floorplan $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/synth/synth.v $(TOP_SDC) $(TOP_COMMON) flow/common/tracks.tcl \
	    flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl) \
	  -o $(TOP_BUILD)/floorplan.odb -o $(TOP_BUILD)/floorplan.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/floorplan.tcl

top-place: top-floorplan
	@$(STAGE) place $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_COMMON) flow/top/place.tcl $(SPARE_FILES)) \
	  -o $(TOP_BUILD)/place.odb -o $(TOP_BUILD)/place.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/place.tcl

# Hold stages at the fast corner alone, for a part whose settings set top(hold_fast_alone)
# Its chain runs cts, cts_hold, global_route, recover, global_route_hold, route, shift_hold, eco_repair, eco_hold
# and eco. The settings files are sourced in the order given, so the last one that sets it wins.
TOP_HOLD_FAST_ALONE := $(lastword $(shell sed -n 's/^set top(hold_fast_alone) \([01]\)$$/\1/p' $(TOP_SETTINGS)))
$(if $(TOP_HOLD_FAST_ALONE),,$(error top(hold_fast_alone) is set to neither 0 nor 1 in $(TOP_SETTINGS)))
TOP_HOLD := $(filter 1,$(TOP_HOLD_FAST_ALONE))
TOP_GLOBAL_ROUTE_INPUT := $(TOP_BUILD)/$(if $(TOP_HOLD),cts_hold,cts).odb
TOP_ROUTE_INPUT := $(TOP_BUILD)/$(if $(TOP_HOLD),global_route_hold,recover).odb
TOP_ECO_INPUT := $(TOP_BUILD)/$(if $(TOP_HOLD),eco_hold,shift_hold).odb
TOP_ECO_RUN = $(if $(TOP_HOLD),env ECO_STEP=finish $(TOP_LAYOUT_RUN),$(TOP_LAYOUT_RUN))
TOP_HOLD_RUN = $(TOP_LAYOUT_RUN) flow/top/hold.tcl

top-cts: top-place
	@$(STAGE) cts $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_COMMON) flow/top/cts.tcl flow/top/clock_trunk.tcl) \
	  -o $(TOP_BUILD)/cts.odb -o $(TOP_BUILD)/cts.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/cts.tcl

top-cts-hold: top-cts
	@$(STAGE) cts_hold $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_COMMON) flow/top/repair.tcl flow/top/hold.tcl) \
	  -o $(TOP_BUILD)/cts_hold.odb -o $(TOP_BUILD)/cts_hold.def -- \
	  env HOLD_STAGE=cts $(TOP_HOLD_RUN)

top-global-route: $(if $(TOP_HOLD),top-cts-hold,top-cts)
	@$(STAGE) global_route $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_GLOBAL_ROUTE_INPUT) $(TOP_SDC) $(TOP_COMMON) flow/top/global_route.tcl) \
	  -o $(TOP_BUILD)/global_route.odb -o $(TOP_BUILD)/global_route.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/global_route.tcl

# Power recovery on the global routes, after their repair
top-recover: top-global-route
	@$(STAGE) recover $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/global_route.odb $(TOP_SDC) $(TOP_COMMON) flow/common/recover.tcl) \
	  -o $(TOP_BUILD)/recover.odb -o $(TOP_BUILD)/recover.def -- \
	  env RECOVER_LEVEL=top $(TOP_LAYOUT_RUN) flow/common/recover.tcl

# Hold repair on the recovered global routes
top-global-route-hold: top-recover
	@$(STAGE) global_route_hold $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/recover.odb $(TOP_SDC) $(TOP_COMMON) flow/top/repair.tcl flow/top/hold.tcl) \
	  -o $(TOP_BUILD)/global_route_hold.odb -o $(TOP_BUILD)/global_route_hold.def -- \
	  env HOLD_STAGE=global_route $(TOP_HOLD_RUN)

top-detail-route: $(if $(TOP_HOLD),top-global-route-hold,top-recover)
	@$(STAGE) route $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_ROUTE_INPUT) $(TOP_SDC) $(TOP_COMMON) flow/top/decap.tcl flow/top/route.tcl) \
	  -o $(TOP_BUILD)/route.odb -o $(TOP_BUILD)/route.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/route.tcl

# Hold repair of the scan shift mode on the routed top, at the fast corner alone
top-shift-hold: top-detail-route
	@$(STAGE) shift_hold $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/route.odb $(TOP_SHIFT_SDC) $(TOP_COMMON) flow/top/repair.tcl flow/top/shift_hold.tcl) \
	  -o $(TOP_BUILD)/shift_hold.odb -o $(TOP_BUILD)/shift_hold.def -- \
	  $(TOP_LAYOUT_RUN) flow/top/shift_hold.tcl

# Repairs of what routing left, then functional hold repair on the routed top, ahead of eco
top-eco-repair: top-shift-hold
	@$(STAGE) eco_repair $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/shift_hold.odb $(TOP_SDC) $(TOP_COMMON) flow/top/repair.tcl flow/top/eco.tcl) \
	  -o $(TOP_BUILD)/eco_repair.odb -o $(TOP_BUILD)/eco_repair.def -- \
	  env ECO_STEP=repair $(TOP_LAYOUT_RUN) flow/top/eco.tcl

top-eco-hold: top-eco-repair
	@$(STAGE) eco_hold $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/eco_repair.odb $(TOP_SDC) $(TOP_COMMON) flow/top/repair.tcl flow/top/hold.tcl) \
	  -o $(TOP_BUILD)/eco_hold.odb -o $(TOP_BUILD)/eco_hold.def -- \
	  env HOLD_STAGE=eco $(TOP_HOLD_RUN)

# Repairs of what routing left, fill, and the final database, netlist and parasitics
top-eco: $(if $(TOP_HOLD),top-eco-hold,top-shift-hold)
	@$(STAGE) eco $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_ECO_INPUT) $(TOP_SDC) $(TOP_COMMON) flow/top/repair.tcl flow/top/eco.tcl) \
	  -o $(TOP_BUILD)/routed.odb -o $(TOP_BUILD)/routed.def -o $(TOP_BUILD)/final.v \
	  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,-o $(TOP_BUILD)/routed_parasitics/$(corner).spef) -- \
	  $(TOP_ECO_RUN) flow/top/eco.tcl

# Metal fill, computed from the routed top's GDS with the tiles and memories, and added to the database
top-fill: top-eco
	@$(STAGE) fill_gds $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/routed.def flow/top/merge_gds.py $(TOP_MACRO_LEFS) $(TOP_MACRO_GDS)) \
	  -o $(TOP_BUILD)/routed.gds -- \
	  $(TOP_MERGE) --def $(TOP_BUILD)/routed.def --top $(TOP) --out $(TOP_BUILD)/routed.gds
	@$(STAGE) fill $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.gds $(TOP_SDC) $(TOP_COMMON) $(FILL_FILES) \
	    flow/top/fill.tcl) \
	  -o $(TOP_BUILD)/final.odb -o $(TOP_BUILD)/final.def \
	  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,-o $(TOP_BUILD)/parasitics/$(corner).spef) -- \
	  $(TOP_LAYOUT_RUN) flow/top/fill.tcl

top-route: top-fill

# GDS: the routed top with the kit's cells, the kit's memories and the tile's own layout
# Activ and GatPoly fill, which the database cannot hold, is added to the merged GDS by the kit's fill
# script, off the tiles and memories. The halo keeps it 2 um from their outlines, more than the kit's
# largest space from Activ or GatPoly fill to either layer.
TOP_ACTIV_KEEP_OUT := tarpon_tile:2.0 RM_IHPSG13_2P_*:2.0 $(if $(PART),RM_IHPSG13_1P_*:2.0)
TOP_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_FIFO_MEMORY := $(if $(PART),RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist)
TOP_MEMORIES := $(TOP_FIFO_MEMORY) RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACRO_LEFS := $(foreach memory,$(TOP_MEMORIES),$(TOP_SRAM_VIEWS)/lef/$(memory).lef) $(TILE_VIEWS)/tarpon_tile.lef
TOP_MACRO_GDS = $(foreach memory,$(TOP_MEMORIES),$(TOP_SRAM_VIEWS)/gds/$(memory).gds) $(TILE_BUILD)/final.gds
TOP_MERGE = $(or $(PYTHON_EXE),python3) flow/top/merge_gds.py --tech $(KIT_PLATFORM)/sg13g2.lyt \
  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(TOP_MACRO_LEFS)) \
  --cells $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(addprefix --macro ,$(TOP_MACRO_GDS))

top-gds: top-fill
	@$(STAGE) gds $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/final.def flow/top/merge_gds.py $(TOP_MACRO_LEFS) $(TOP_MACRO_GDS)) \
	  -o $(TOP_BUILD)/merged.gds -- \
	  $(TOP_MERGE) --def $(TOP_BUILD)/final.def --top $(TOP) --out $(TOP_BUILD)/merged.gds
	@$(STAGE) activ_fill $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/merged.gds flow/top/activ_fill.py) -o $(TOP_BUILD)/final.gds -- \
	  $(or $(PYTHON_EXE),python3) flow/top/activ_fill.py --gds $(TOP_BUILD)/merged.gds --top $(TOP) \
	  --out $(TOP_BUILD)/final.gds --work $(TOP_BUILD)/activ_fill $(addprefix --keep-out ,$(TOP_ACTIV_KEEP_OUT))

# Bound of what the GDS-only GatPoly fill adds to the top's wires
top-fill-coupling: top-gds
	@echo "== fill: capacitance that the GatPoly fill can add to the top's wires"
	@set -o pipefail; $(or $(PYTHON_EXE),python3) scripts/fill_coupling.py --def $(TOP_BUILD)/final.def \
	  --gds $(TOP_BUILD)/final.gds --tech $(KIT_PLATFORM)/sg13g2.lyt --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(TOP_MACRO_LEFS)) --top $(TOP) \
	  | tee $(TOP_BUILD)/fill_coupling.log

# Show that the floorplan stops on a grid whose straps miss the tiles' lanes
LANES_BAD := build/checks/lanes_bad

lanes-check-bad: top-synth top-views
	@mkdir -p $(LANES_BAD)/synth
	@cp $(TOP_BUILD)/synth/synth.v $(LANES_BAD)/synth/
	@echo "== lanes: a grid moved 1 um off the tiles' lanes must stop the floorplan"
	@env STRAP_SHIFT=1.0 FLOW_BUILD=$(LANES_BAD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_LAYOUT) flow/top/floorplan.tcl \
	  > $(LANES_BAD)/floorplan.log 2>&1; status=$$?; \
	grep -o "power grid: .* is off the tile's lanes" $(LANES_BAD)/floorplan.log | head -1; \
	if [[ $$status -ne 0 ]] && grep -q "is off the tile's lanes" $(LANES_BAD)/floorplan.log; then \
	  echo "== lanes: the moved grid was rejected, as it must be"; \
	else \
	  echo "== lanes: FAILED, the moved grid ended with status $$status"; exit 1; \
	fi

# Flat timing of the top with the tiles' logic and parasitics, in each mode at each corner
# Each session loads one corner, so that the fast corner's hold keeps its own delays. The tile's netlist is
# the one that its sign-off run wrote, and a sign-off run of another tile layout stops the check. The
# parasitics of both levels are the flow's own, which hold the metal fill; sign-off's own extraction leaves
# the fill out.
FLAT_TILE_NETLIST ?= build/signoff/tarpon_tile/layout/final.v
FLAT_TILE_PARASITICS ?= build/tarpon_tile/parasitics
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_PARASITICS ?= $(TOP_BUILD)/parasitics
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),\
  $(FLAT_TILE_PARASITICS)/$(corner).spef $(FLAT_TOP_PARASITICS)/$(corner).spef)
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_REPORTS = $(foreach session,$(FLAT_SESSIONS),$(TOP_BUILD)/reports/flat_$(session).rpt)
FLAT_RUN = env FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS)

# The tile's sign-off files must come from the tile's current layout
# A run on another layout stops every check that reads its netlist and parasitics.
TILE_SIGNOFF_REPORT ?= build/signoff/tarpon_tile/report.json
tile_inputs_check = python3 scripts/check_signoff_inputs.py --report $(1) build/tarpon_tile/final.def
define flat_inputs_check
	if [[ $(FLAT_TILE_NETLIST) == build/signoff/* ]]; then \
	  $(call tile_inputs_check,$(TILE_SIGNOFF_REPORT)) || { \
	    echo "== $(1): FAILED, the tile's sign-off files come from another layout than build/tarpon_tile/final.def"; \
	    exit 1; }; \
	fi
endef

# Run every session, and fail if any of them fails
top-flat-timing: top-fill
	@$(call flat_inputs_check,flat timing)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  $(STAGE) flat_$$session $(TOP_BUILD) \
	    $(addprefix -i ,$(FLAT_INPUTS) $(TOP_COMMON) flow/top/flat_timing.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)) \
	    -o $(TOP_BUILD)/reports/flat_$$session.rpt -- \
	    $(FLAT_RUN) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} \
	    $(TOP_LAYOUT_RUN) flow/top/flat_timing.tcl || status=1; \
	done; \
	if [[ $$status -ne 0 ]]; then echo "== flat timing: FAILED, a session did not pass"; exit 1; fi

# Show that the fast corner's session fails on a shift-mode hold miss that a session with both corners misses
# The case's scan enable changes 0.155 ns early, which leaves Tarpon-SF's histogram memories' enables below zero
# at the fast corner.
FLAT_HOLD_BAD := build/checks/flat_hold_bad
FLAT_HOLD_BAD_LOG := $(FLAT_HOLD_BAD)/flat_shift_fast.log

top-flat-timing-bad: top-fill
	@$(call flat_inputs_check,flat timing)
	@mkdir -p $(FLAT_HOLD_BAD)
	@echo "== flat timing: an early scan enable must fail the shift mode's hold at the fast corner"
	@$(FLAT_RUN) FLAT_MODE=shift FLAT_CORNER=fast FLAT_SDC=tests/cases/flat_hold_bad/tarpon_sf.shift.sdc \
	  FLOW_BUILD=$(FLAT_HOLD_BAD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) $(TOP_LAYOUT) flow/top/flat_timing.tcl \
	  > $(FLAT_HOLD_BAD_LOG) 2>&1; status=$$?; \
	grep '^-- flat timing: \(shift fast\|scan enable top\|PASS\|FAIL\)' $(FLAT_HOLD_BAD_LOG); \
	if [[ $$status -eq 1 ]] && grep -q '^-- flat timing: FAIL' $(FLAT_HOLD_BAD_LOG) && \
	    grep -q '^-- flat timing: shift fast_1p32V_m40C: WNS [0-9.]* ns, .*, worst hold -' $(FLAT_HOLD_BAD_LOG) && \
	    grep -q '^-- flat timing: scan enable top: .*, hold fast_1p32V_m40C -' $(FLAT_HOLD_BAD_LOG); then \
	  echo "== flat timing: the early scan enable failed at the fast corner, as it must"; \
	else \
	  echo "== flat timing: FAILED, the early scan enable's session ended with status $$status"; exit 1; \
	fi

# Show that a tile run recorded on another layout is rejected
TILE_INPUTS_BAD := build/checks/tile_inputs_bad

tile-inputs-bad:
	@mkdir -p $(TILE_INPUTS_BAD)
	@echo "== inputs: a tile run recorded on another layout must be rejected"
	@python3 tests/cases/stale_signoff/stale_report.py $(TILE_SIGNOFF_REPORT) build/tarpon_tile/final.def \
	  $(TILE_INPUTS_BAD)/report.json
	@$(call tile_inputs_check,$(TILE_INPUTS_BAD)/report.json) > $(TILE_INPUTS_BAD)/check.log; status=$$?; \
	cat $(TILE_INPUTS_BAD)/check.log; \
	if [[ $$status -eq 1 ]] && grep -q -- '-- inputs: FAIL build/tarpon_tile/final.def is not the file' $(TILE_INPUTS_BAD)/check.log; then \
	  echo "== inputs: the stale run was rejected, as it must be"; \
	else \
	  echo "== inputs: FAILED, the stale run ended with status $$status"; exit 1; \
	fi

# Clock report of the latest top database: insertion, skew with the tiles, each memory against its read flops
# and the registers at ports. A second run with tightened limits must fail.
TOP_CLOCK_DB ?= $(lastword $(wildcard $(foreach stage,cts final,$(TOP_BUILD)/$(stage).odb)))
TOP_CLOCK_PARASITICS = $(if $(filter %/final.odb,$(TOP_CLOCK_DB)),$(TOP_BUILD)/parasitics)
TOP_CLOCK_RUN = env CLOCK_DB=$(TOP_CLOCK_DB) CLOCK_PARASITICS=$(TOP_CLOCK_PARASITICS) $(TOP_LAYOUT_RUN) \
  flow/top/clock_report.tcl

top-clock-check:
	@test -n "$(TOP_CLOCK_DB)" || { echo "== clock: no clock tree yet (make top-cts)"; exit 1; }
	@echo "== clock: report of $(TOP_CLOCK_DB)"
	@set -o pipefail; $(TOP_CLOCK_RUN) 2>&1 | tee $(TOP_BUILD)/clock_check.log | grep '^-- .*\(FAIL\|clock report\)'
	@echo "== clock: tightened limits must fail (skew 0.05 ns, memory lead 0.2 to 0.3 ns)"
	@env CLOCK_LIMIT_SKEW=0.05 CLOCK_LIMIT_LEAD_LOW=0.2 CLOCK_REPORT=$(TOP_BUILD)/reports/clock_check_tight.rpt \
	  $(TOP_CLOCK_RUN) >$(TOP_BUILD)/clock_check_tight.log 2>&1; status=$$?; \
	grep '^-- clock report: \(PASS\|FAIL\)' $(TOP_BUILD)/clock_check_tight.log; \
	if [[ $$status -eq 1 ]] && grep -q '^-- FAIL skew/clk' $(TOP_BUILD)/clock_check_tight.log; then \
	  echo "== clock: the tightened run failed, as it must"; \
	else \
	  echo "== clock: FAILED, the tightened run ended with status $$status"; exit 1; \
	fi

top-picture: top-place
	@$(STAGE) picture $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/place.def $(TILE_VIEWS)/tarpon_tile.lef $(TOP_SETTINGS) flow/top/picture.tcl) \
	  -o build/$(TOP_NAME)_place.png -- \
	  env TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=build/$(TOP_NAME)_place.png \
	  $(TOP_PICTURE) flow/top/picture.tcl

top-route-picture: top-eco
	@$(STAGE) route_picture $(TOP_BUILD) \
	  $(addprefix -i ,$(TOP_BUILD)/routed.def $(TILE_VIEWS)/tarpon_tile.lef $(TOP_SETTINGS) flow/top/picture.tcl) \
	  -o build/$(TOP_NAME)_route.png -- \
	  env TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) PICTURE_DEF=$(TOP_BUILD)/routed.def PICTURE_PNG=build/$(TOP_NAME)_route.png \
	  PICTURE_RESOLUTION=4 $(TOP_PICTURE) flow/top/picture.tcl

top-early: top-$(TOP_EARLY_FROM)
	@echo "== early: sign-off constraints on $(TOP_EARLY_INPUT)"
	signoff run signoff/$(TOP_NAME).toml --early $(TOP_EARLY_INPUT) -j $(TOP_THREADS)
