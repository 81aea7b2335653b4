# Hand-off views of the top

HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
HANDOFF_SCENES := $(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(pair))))
HANDOFF_LIBS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF)/$(TOP)_$(scene).lib)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS)
HANDOFF_SDCS := $(foreach mode,func shift,$(HANDOFF)/$(TOP).$(mode).sdc)
HANDOFF_MODEL_SDCS := $(foreach mode,func shift,$(HANDOFF_LOGS)/$(TOP).model_$(mode).sdc)
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(notdir $(HANDOFF_LIBS)) $(TOP).v \
  $(foreach scene,$(HANDOFF_SCENES),$(TOP)_$(scene).spef) $(notdir $(HANDOFF_SDCS))

# The abstract and the timing models are committed here, and sign-off compares them with the built ones
HANDOFF_COMMITTED := views

# Layout stages that the views are written from
# With HANDOFF_LAYOUT= on the command line the views are written from the layout as it stands, and no
# layout stage runs.
HANDOFF_LAYOUT ?= top-route top-gds

# The manifest notes uncommitted changes to these
HANDOFF_SOURCES := Makefile design.json designs rtl constraints flow tools

.PHONY: handoff handoff-copy handoff-check handoff-check-bad

handoff: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff: views of $(TOP) in $(HANDOFF)"

# Write the plain constraints of each mode and the models' constraints, with the slow and fast corner loaded
	@$(STAGE) handoff_sdc $(HANDOFF_LOGS) \
	  $(addprefix -i ,$(TOP_BUILD)/final.odb $(foreach scene,$(HANDOFF_SCENES),$(TOP_BUILD)/parasitics/$(scene).spef) \
	    $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) flow/top/handoff_sdc.tcl) \
	  $(addprefix -o ,$(HANDOFF_SDCS) $(HANDOFF_MODEL_SDCS)) -- \
	  env HANDOFF_DIR=$(HANDOFF) $(TOP_LAYOUT_RUN) flow/top/handoff_sdc.tcl

# Write the Liberty model of each corner in a session of its own, and the abstract with the slow one
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; scene=$${pair#*:}; \
	  outputs="-o $(HANDOFF)/$(TOP)_$$scene.lib"; \
	  if [[ $$corner == slow ]]; then outputs="$$outputs -o $(HANDOFF)/$(TOP).lef"; fi; \
	  $(STAGE) handoff_$$corner $(HANDOFF_LOGS) \
	    $(addprefix -i ,$(TOP_BUILD)/final.odb $(TOP_SDC) $(TOP_COMMON) flow/top/handoff_views.tcl) \
	    -i $(TOP_BUILD)/parasitics/$$scene.spef $$outputs -- \
	    env HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(TOP_LAYOUT_RUN) flow/top/handoff_views.tcl || exit 1; \
	done

# Compare the corners' clock-to-output
	@python3 flow/top/clock_to_output.py $(HANDOFF_LIBS)

# Copy the layout, the netlist and the parasitics
	@cp $(TOP_BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	@cp $(TOP_BUILD)/final.v $(HANDOFF)/$(TOP).v
	@for scene in $(HANDOFF_SCENES); do cp $(TOP_BUILD)/parasitics/$$scene.spef $(HANDOFF)/$(TOP)_$$scene.spef; done
	@echo "== handoff: copied the GDS, netlist and parasitics"

# List the files with their checksums and the commit
	@commit=$$(git rev-parse --short HEAD); \
	if ! git diff --quiet HEAD -- $(HANDOFF_SOURCES); then commit="$$commit, with uncommitted changes"; fi; \
	{ echo "$(TOP) hand-off views, built from commit $$commit"; echo; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $(HANDOFF)/MANIFEST.txt
	@echo "== handoff: wrote $(HANDOFF)/MANIFEST.txt"
	@cd $(HANDOFF) && ls -l $(HANDOFF_FILES) MANIFEST.txt | awk '{printf "   %-36s %12d bytes\n", $$9, $$5}'

# Copy the abstract and the timing models into the repository, to be committed after a passing check
handoff-copy:
	@for view in $(HANDOFF_VIEWS); do \
	  test -f $$view || { echo "== handoff: $$view is missing (make handoff)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_COMMITTED)
	@cp $(HANDOFF_VIEWS) $(HANDOFF_COMMITTED)/
	@echo "== handoff: copied $(notdir $(HANDOFF_VIEWS)) into $(HANDOFF_COMMITTED)/"

# Check of the views against the routed layout and its flat timing
# Each corner's ports are timed twice under the same constraints, on the flat block with each tile as its
# netlist and on the model alone, each in a session of its own.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CHECK_FILES := flow/top/port_timing.tcl $(TOP_SDC) $(TOP_COMMON)
port_timing = env PORT_CORNER=$(1) PORT_SOURCE=$(2) PORT_TABLE=$(3) PORT_LIBRARY=$(4) PORT_SDC=$(TOP_SDC) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
  $(TOP_LAYOUT_RUN) flow/top/port_timing.tcl
corner_timing = --timing $(1):$(3)/$(TOP)_$(2).lib:$(HANDOFF_CHECK)/flat_$(1).tsv:$(4)/model_$(1).tsv
view_timing = $(foreach pair,$(HANDOFF_CORNERS),$(call corner_timing,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(1),$(2)))

handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECK)
	@echo "== handoff: views against the routed layout and flat timing"
	@$(call flat_inputs_check,handoff)
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; scene=$${pair#*:}; \
	  $(STAGE) ports_flat_$$corner $(HANDOFF_CHECK) \
	    $(addprefix -i ,$(HANDOFF_CHECK_FILES) $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)) \
	    -i $(FLAT_TILE_PARASITICS)/$$scene.spef -i $(FLAT_TOP_PARASITICS)/$$scene.spef \
	    -o $(HANDOFF_CHECK)/flat_$$corner.tsv -- \
	    $(call port_timing,$$corner,flat,$(HANDOFF_CHECK)/flat_$$corner.tsv,) || exit 1; \
	  $(STAGE) ports_model_$$corner $(HANDOFF_CHECK) \
	    $(addprefix -i ,$(HANDOFF_CHECK_FILES)) -i $(HANDOFF)/$(TOP)_$$scene.lib \
	    -o $(HANDOFF_CHECK)/model_$$corner.tsv -- \
	    $(call port_timing,$$corner,model,$(HANDOFF_CHECK)/model_$$corner.tsv,$(HANDOFF)/$(TOP)_$$scene.lib) || exit 1; \
	done
	@python3 scripts/check_views.py --lef $(HANDOFF)/$(TOP).lef --def $(TOP_BUILD)/final.def \
	  $(call view_timing,$(HANDOFF),$(HANDOFF_CHECK))

# Show that the check rejects corrupted views
# The copies lose height, a pin, the ground pins on TopMetal2 and the Metal3 obstruction, and one input's
# setup grows by 0.05 ns in the slow model. Each of the five must be reported.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_BAD_SAYS := "FAIL size" "pins with other shapes than in the DEF: .*seg_valid" "VSS straps on TopMetal2 are not pins" \
  "on Metal3 is neither obstruction nor pin" "slow: cand_valid\[0\] setup slack"

handoff-check-bad: handoff-check tile-inputs-bad
	@echo "== handoff: corrupted views must be rejected"
	@python3 tests/cases/bad_views/corrupt_views.py --lef $(HANDOFF)/$(TOP).lef \
	  --liberty $(HANDOFF)/$(TOP)_$(word 1,$(HANDOFF_SCENES)).lib --out $(HANDOFF_BAD)
	@cp $(HANDOFF)/$(TOP)_$(word 2,$(HANDOFF_SCENES)).lib $(HANDOFF_BAD)/
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; scene=$${pair#*:}; \
	  $(call port_timing,$$corner,model,$(HANDOFF_BAD)/model_$$corner.tsv,$(HANDOFF_BAD)/$(TOP)_$$scene.lib) \
	    > $(HANDOFF_BAD)/model_$$corner.log 2>&1 || { echo "== handoff: FAILED, the model session of $$corner did not run"; exit 1; }; \
	done
	@python3 scripts/check_views.py --lef $(HANDOFF_BAD)/$(TOP).lef --def $(TOP_BUILD)/final.def \
	  $(call view_timing,$(HANDOFF_BAD),$(HANDOFF_BAD)) > $(HANDOFF_BAD)/check.log; status=$$?; \
	grep -- '-- views: FAIL' $(HANDOFF_BAD)/check.log; \
	missing=0; for says in $(HANDOFF_BAD_SAYS); do \
	  grep -q -- "$$says" $(HANDOFF_BAD)/check.log || { echo "== handoff: not reported: $$says"; missing=1; }; \
	done; \
	if [[ $$status -eq 1 && $$missing -eq 0 ]]; then \
	  echo "== handoff: the corrupted views were rejected, as they must be"; \
	else \
	  echo "== handoff: FAILED, the corrupted views ended with status $$status"; exit 1; \
	fi
