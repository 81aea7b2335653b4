# Worst paths of each level for the release record
# The sessions time the part being built, and each part has a folder of its own (build/paths for Tarpon-SF,
# build/paths_sp for Tarpon-SF-SP).

PATHS_DIR := build/paths$(if $(PART),_$(PART))
PATHS_SIGNOFF := build/signoff
PATHS_TIMER := sta -no_splash -no_init -exit -threads 4
PATHS_LEVELS := tile top flat

# Inputs of each level
# The tile and the top alone are timed on sign-off's netlists and parasitics, the top with the tile's timing
# models. The flat top reads what the flat timing reads.
paths_inputs_tile = PATHS_TILE_NETLIST=$(PATHS_SIGNOFF)/tarpon_tile/layout/final.v \
  PATHS_TILE_PARASITICS=$(PATHS_SIGNOFF)/tarpon_tile/parasitics
paths_inputs_top = PATHS_TOP_NETLIST=$(PATHS_SIGNOFF)/$(TOP_NAME)/layout/final.v \
  PATHS_TOP_PARASITICS=$(PATHS_SIGNOFF)/$(TOP_NAME)/parasitics
paths_inputs_flat = PATHS_TILE_NETLIST=$(FLAT_TILE_NETLIST) PATHS_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) \
  PATHS_TOP_NETLIST=$(FLAT_TOP_NETLIST) PATHS_TOP_PARASITICS=$(FLAT_TOP_PARASITICS)
paths_files_tile = $(PATHS_SIGNOFF)/tarpon_tile/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(PATHS_SIGNOFF)/tarpon_tile/parasitics/$(corner).spef) \
  constraints/tarpon_tile.func.sdc constraints/tarpon_tile.shift.sdc $(PATHS_SIGNOFF)/tarpon_tile/report.json
paths_files_top = $(PATHS_SIGNOFF)/$(TOP_NAME)/layout/final.v $(TILE_VIEW_FILES) \
  $(foreach corner,$(FLAT_CORNERS),$(PATHS_SIGNOFF)/$(TOP_NAME)/parasitics/$(corner).spef) \
  $(TOP_SDC) $(TOP_SHIFT_SDC) $(PATHS_SIGNOFF)/$(TOP_NAME)/report.json
paths_files_flat = $(FLAT_INPUTS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(PATHS_SIGNOFF)/$(TOP_NAME)/report.json $(FLAT_REPORTS)

PATHS_RUN = env FLOW_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) $(TOP_PART_ENV) PATHS_DIR=$(PATHS_DIR) \
  PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_TOP_NAME=$(TOP_NAME) PATHS_FLAT_REPORTS=$(TOP_BUILD)/reports $(PATHS_TIMER)

PATHS_SCRIPTS := flow/top/worst_paths.tcl flow/common/kit.tcl flow/common/stage.tcl flow/common/straps.tcl \
  $(TOP_SETTINGS) flow/top/views.tcl

# Time one level in one mode at one corner: $(call paths_session,LEVEL,MODE,CORNER)
define paths_session
	@$(STAGE) $(1)_$(2)_$(3) $(PATHS_DIR) $(addprefix -i ,$(PATHS_SCRIPTS) $(paths_files_$(1))) \
	  -o $(PATHS_DIR)/$(1)_$(2)_$(3).tsv -- \
	  env PATHS_LEVEL=$(1) PATHS_MODE=$(2) PATHS_CORNER=$(3) $(paths_inputs_$(1)) $(PATHS_RUN) flow/top/worst_paths.tcl

endef

# Write the table of a level from its sessions: $(call paths_table,LEVEL)
define paths_table
	@$(STAGE) $(1)_table $(PATHS_DIR) \
	  $(addprefix -i ,flow/top/worst_paths.tcl $(foreach mode,func shift,$(foreach corner,slow fast,$(PATHS_DIR)/$(1)_$(mode)_$(corner).tsv))) \
	  -o $(PATHS_DIR)/$(1).txt -- \
	  env PATHS_LEVEL=$(1) PATHS_JOIN=1 $(PATHS_RUN) flow/top/worst_paths.tcl

endef

.PHONY: worst-paths

# Setup at the slow corner and hold at the fast one, in a session each, one after the other
worst-paths:
	@$(call flat_inputs_check,worst paths)
	$(foreach level,$(PATHS_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call paths_session,$(level),$(mode),$(corner))))$(call paths_table,$(level)))

# Worst paths of the lane mask on the filled top, a session for each corner
# This is a report for the release record. It judges no slack, and the checks of the mask's paths are sign-off's.
.PHONY: mask-paths

mask-paths: top-fill
	@for corner in slow fast; do \
	  $(STAGE) mask_paths_$$corner $(TOP_BUILD) \
	    $(addprefix -i ,$(TOP_BUILD)/final.odb $(TOP_SDC) $(TOP_COMMON) flow/top/mask_paths.tcl) \
	    -o $(TOP_BUILD)/reports/mask_paths_$$corner.rpt -- \
	    env MASK_CORNER=$$corner $(TOP_LAYOUT_RUN) flow/top/mask_paths.tcl || exit 1; \
	done
