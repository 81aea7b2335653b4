# Hand-off views of the top

# Each part has its own folder, with the files named after the block
HANDOFF := build/handoff$(if $(PART),_$(PART))
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
HANDOFF_SCENES := $(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(pair))))
HANDOFF_MODES := func shift

# Timing model of a mode at a corner
# The functional models keep the names of release 1.0, and the other modes put their name after the block's.
library_name = $(TOP)$(if $(filter func,$(1)),,_$(1))_$(2).lib
handoff_library = $(HANDOFF)/$(call library_name,$(1),$(2))
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach scene,$(HANDOFF_SCENES),$(call handoff_library,$(mode),$(scene))))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP).$(mode).sdc)
HANDOFF_MODEL_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/$(TOP).model_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS)
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(notdir $(HANDOFF_LIBS)) $(TOP).v \
  $(foreach scene,$(HANDOFF_SCENES),$(TOP)_$(scene).spef) $(notdir $(HANDOFF_SDCS))

# The abstract and the timing models are committed here, and sign-off compares them with the built ones
HANDOFF_COMMITTED := views$(if $(PART),/$(PART))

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

# Write the Liberty model of each mode and corner in a session of its own, and the abstract with the first
	@for mode in $(HANDOFF_MODES); do \
	  for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; scene=$${pair#*:}; \
	    suffix=$$([[ $$mode == func ]] || echo _$$mode); \
	    outputs="-o $(HANDOFF)/$(TOP)$${suffix}_$$scene.lib"; \
	    if [[ $$mode == func && $$corner == slow ]]; then outputs="$$outputs -o $(HANDOFF)/$(TOP).lef"; fi; \
	    $(STAGE) handoff_$${mode}_$$corner $(HANDOFF_LOGS) \
	      $(addprefix -i ,$(TOP_BUILD)/final.odb $(TOP_COMMON) flow/top/handoff_views.tcl) \
	      -i $(HANDOFF_LOGS)/$(TOP).model_$$mode.sdc -i $(TOP_BUILD)/parasitics/$$scene.spef $$outputs -- \
	      env HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_RESETS="$(TOP_RESETS)" \
	      $(TOP_LAYOUT_RUN) flow/top/handoff_views.tcl || exit 1; \
	  done; \
	done

# Compare the corners' clock-to-output in each mode
	@for mode in $(HANDOFF_MODES); do \
	  suffix=$$([[ $$mode == func ]] || echo _$$mode); \
	  echo "== handoff: clock-to-output, $$mode mode"; \
	  python3 flow/top/clock_to_output.py $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF)/$(TOP)$${suffix}_$(scene).lib) || exit 1; \
	done

# Copy the layout, the netlist and the parasitics
	@cp $(TOP_BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	@cp $(TOP_BUILD)/final.v $(HANDOFF)/$(TOP).v
	@for scene in $(HANDOFF_SCENES); do cp $(TOP_BUILD)/parasitics/$$scene.spef $(HANDOFF)/$(TOP)_$$scene.spef; done
	@echo "== handoff: copied the GDS, netlist and parasitics"

# List the files with their checksums and the commit
	@commit=$$(git rev-parse --short HEAD); \
	if ! git diff --quiet HEAD -- $(HANDOFF_SOURCES); then commit="$$commit, with uncommitted changes"; fi; \
	{ echo "$(TOP_NAME) hand-off views, built from commit $$commit"; echo; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $(HANDOFF)/MANIFEST.txt
	@echo "== handoff: wrote $(HANDOFF)/MANIFEST.txt"
	@cd $(HANDOFF) && ls -l $(HANDOFF_FILES) MANIFEST.txt | awk '{printf "   %-40s %12d bytes\n", $$9, $$5}'

# Copy the abstract and the timing models into the repository, to be committed after a passing check
handoff-copy:
	@for view in $(HANDOFF_VIEWS); do \
	  test -f $$view || { echo "== handoff: $$view is missing (make handoff)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_COMMITTED)
	@cp $(HANDOFF_VIEWS) $(HANDOFF_COMMITTED)/
	@echo "== handoff: copied $(notdir $(HANDOFF_VIEWS)) into $(HANDOFF_COMMITTED)/"

# Check of the views and constraints against the routed layout and its flat timing
# In each mode and at each corner the ports are timed four times, each in a session of its own: on the flat
# block with each tile as its netlist and on the model alone, both under the models' constraints, and on the
# routed top with each tile as its model, as the block's sign-off times it and as the hand-off SDC was
# resolved, under the hand-off SDC and under the project's own file.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CHECK_FILES := flow/top/port_timing.tcl $(TOP_COMMON)

# Arguments: corner, flat, block or model, table, Liberty, SDC, and model, project or plain for the kind of SDC
port_timing = env PORT_CORNER=$(1) PORT_SOURCE=$(2) PORT_TABLE=$(3) PORT_LIBRARY=$(4) PORT_SDC=$(5) PORT_CONSTRAINTS=$(6) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
  $(TOP_LAYOUT_RUN) flow/top/port_timing.tcl

# Arguments of the view check: the models' folder and the model tables' folder, then the plain tables' folder
corner_of = $(word 1,$(subst :, ,$(1)))
scene_of = $(word 2,$(subst :, ,$(1)))
view_timing = $(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(HANDOFF_CORNERS),--timing $(mode):$(call corner_of,$(pair)):$\
  $(1)/$(call library_name,$(mode),$(call scene_of,$(pair))):$\
  $(HANDOFF_CHECK)/flat_$(mode)_$(call corner_of,$(pair)).tsv:$(2)/model_$(mode)_$(call corner_of,$(pair)).tsv))
constraint_timing = $(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(HANDOFF_CORNERS),--constraints $(mode):$\
  $(call corner_of,$(pair)):$(1)/plain_$(mode)_$(call corner_of,$(pair)).tsv:$\
  $(HANDOFF_CHECK)/project_$(mode)_$(call corner_of,$(pair)).tsv))

handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECK)
	@echo "== handoff: views and constraints against the routed layout and flat timing"
	@$(call flat_inputs_check,handoff)
	@for mode in $(HANDOFF_MODES); do \
	  for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; scene=$${pair#*:}; name=$${mode}_$$corner; \
	    library=$(HANDOFF)/$(TOP)$$([[ $$mode == func ]] || echo _$$mode)_$$scene.lib; \
	    model_sdc=$(HANDOFF_LOGS)/$(TOP).model_$$mode.sdc; \
	    flat="$(addprefix -i ,$(HANDOFF_CHECK_FILES) $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)) \
	      -i $(FLAT_TILE_PARASITICS)/$$scene.spef -i $(FLAT_TOP_PARASITICS)/$$scene.spef"; \
	    $(STAGE) ports_flat_$$name $(HANDOFF_CHECK) $$flat -i $$model_sdc -o $(HANDOFF_CHECK)/flat_$$name.tsv -- \
	      $(call port_timing,$$corner,flat,$(HANDOFF_CHECK)/flat_$$name.tsv,,$$model_sdc,model) || exit 1; \
	    $(STAGE) ports_model_$$name $(HANDOFF_CHECK) $(addprefix -i ,$(HANDOFF_CHECK_FILES)) -i $$library -i $$model_sdc \
	      -o $(HANDOFF_CHECK)/model_$$name.tsv -- \
	      $(call port_timing,$$corner,model,$(HANDOFF_CHECK)/model_$$name.tsv,$$library,$$model_sdc,model) || exit 1; \
	    block="$(addprefix -i ,$(HANDOFF_CHECK_FILES) $(FLAT_TOP_NETLIST)) -i $(TILE_VIEWS)/$(TILE)_$$corner.lib \
	      -i $(FLAT_TOP_PARASITICS)/$$scene.spef"; \
	    $(STAGE) ports_project_$$name $(HANDOFF_CHECK) $$block -i constraints/$(TOP).$$mode.sdc \
	      -o $(HANDOFF_CHECK)/project_$$name.tsv -- \
	      $(call port_timing,$$corner,block,$(HANDOFF_CHECK)/project_$$name.tsv,,constraints/$(TOP).$$mode.sdc,project) || exit 1; \
	    $(STAGE) ports_plain_$$name $(HANDOFF_CHECK) $$block -i $(HANDOFF)/$(TOP).$$mode.sdc \
	      -o $(HANDOFF_CHECK)/plain_$$name.tsv -- \
	      $(call port_timing,$$corner,block,$(HANDOFF_CHECK)/plain_$$name.tsv,,$(HANDOFF)/$(TOP).$$mode.sdc,plain) || exit 1; \
	  done; \
	done
	@python3 scripts/check_views.py --lef $(HANDOFF)/$(TOP).lef --def $(TOP_BUILD)/final.def \
	  $(call view_timing,$(HANDOFF),$(HANDOFF_CHECK)) $(call constraint_timing,$(HANDOFF_CHECK)) \
	  $(addprefix --plain-sdc ,$(HANDOFF_SDCS))

# Show that the check rejects corrupted views and constraints
# The abstract loses height, a pin, the ground pins on TopMetal2 and the Metal3 obstruction. The functional
# slow model gets more setup on cand_valid[0], the functional fast model a setup arc of rst_n on clk, and the
# shift slow model a later scan_out[16] and a tile chain port scan_out[5] later by more than its tolerance. The functional hand-off SDC is the project's file, which sources the
# helper, so its session must stop, and the shift one gives scan_in[16] a larger input budget. Each of these
# must be reported.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_BAD_SAYS := "FAIL size" "pins with other shapes than in the DEF: .*seg_valid" "VSS straps on TopMetal2 are not pins" \
  "on Metal3 is neither obstruction nor pin" "func slow: cand_valid\[0\] setup slack" \
  "func fast: rst_n has the arcs setup_rising on clk" \
  "shift slow: scan_out\[16\] setup slack" "shift slow: scan_out\[5\] setup slack" "shift slow: scan_in\[16\] setup slack .* hand-off SDC" \
  "shift fast: scan_in\[16\] setup slack .* hand-off SDC" "$(HANDOFF_BAD)/$(TOP).func.sdc:.* sources"

handoff-check-bad: handoff-check tile-inputs-bad
	@echo "== handoff: corrupted views and constraints must be rejected"
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@cp $(HANDOFF_LIBS) $(HANDOFF_BAD)/
	@cp $(TOP_SDC) $(HANDOFF_BAD)/
	@python3 tests/cases/bad_views/corrupt_views.py --lef $(HANDOFF)/$(TOP).lef \
	  --setup-liberty $(call handoff_library,func,$(word 1,$(HANDOFF_SCENES))) \
	  --reset-liberty $(call handoff_library,func,$(word 2,$(HANDOFF_SCENES))) \
	  --output-liberty $(call handoff_library,shift,$(word 1,$(HANDOFF_SCENES))) \
	  --sdc $(HANDOFF)/$(TOP).shift.sdc --out $(HANDOFF_BAD)

# Time the corrupted models and the corrupted shift SDC
	@for mode in $(HANDOFF_MODES); do \
	  for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; scene=$${pair#*:}; name=$${mode}_$$corner; \
	    library=$(HANDOFF_BAD)/$(TOP)$$([[ $$mode == func ]] || echo _$$mode)_$$scene.lib; \
	    $(call port_timing,$$corner,model,$(HANDOFF_BAD)/model_$$name.tsv,$$library,$(HANDOFF_LOGS)/$(TOP).model_$$mode.sdc,model) \
	      > $(HANDOFF_BAD)/model_$$name.log 2>&1 || { echo "== handoff: FAILED, the model session $$name did not run"; exit 1; }; \
	  done; \
	done
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; \
	  $(call port_timing,$$corner,block,$(HANDOFF_BAD)/plain_shift_$$corner.tsv,,$(HANDOFF_BAD)/$(TOP).shift.sdc,plain) \
	    > $(HANDOFF_BAD)/plain_shift_$$corner.log 2>&1 || { echo "== handoff: FAILED, the SDC session shift_$$corner did not run"; exit 1; }; \
	done

# A session on an SDC that sources the helper must stop
	@$(call port_timing,slow,block,$(HANDOFF_BAD)/plain_func_slow.tsv,,$(HANDOFF_BAD)/$(TOP).func.sdc,plain) \
	  > $(HANDOFF_BAD)/plain_func_slow.log 2>&1; status=$$?; \
	grep -- '-- port timing: FAIL' $(HANDOFF_BAD)/plain_func_slow.log; \
	if [[ $$status -ne 0 ]] && grep -q -- 'defines the sign-off helper' $(HANDOFF_BAD)/plain_func_slow.log; then \
	  echo "== handoff: the session stopped on the SDC that sources the helper, as it must"; \
	else \
	  echo "== handoff: FAILED, the session on the SDC that sources the helper ended with status $$status"; exit 1; \
	fi

# Check the corrupted copies
	@python3 scripts/check_views.py --lef $(HANDOFF_BAD)/$(TOP).lef --def $(TOP_BUILD)/final.def \
	  $(call view_timing,$(HANDOFF_BAD),$(HANDOFF_BAD)) \
	  $(foreach pair,$(HANDOFF_CORNERS),--constraints shift:$(call corner_of,$(pair)):$(HANDOFF_BAD)/plain_shift_$(call corner_of,$(pair)).tsv:$(HANDOFF_CHECK)/project_shift_$(call corner_of,$(pair)).tsv) \
	  $(addprefix --plain-sdc ,$(HANDOFF_BAD)/$(TOP).func.sdc $(HANDOFF_BAD)/$(TOP).shift.sdc) \
	  > $(HANDOFF_BAD)/check.log; status=$$?; \
	grep -- '-- views: FAIL' $(HANDOFF_BAD)/check.log; \
	missing=0; for says in $(HANDOFF_BAD_SAYS); do \
	  grep -q -- "$$says" $(HANDOFF_BAD)/check.log || { echo "== handoff: not reported: $$says"; missing=1; }; \
	done; \
	if [[ $$status -eq 1 && $$missing -eq 0 ]]; then \
	  echo "== handoff: the corrupted views and constraints were rejected, as they must be"; \
	else \
	  echo "== handoff: FAILED, the corrupted views and constraints ended with status $$status"; exit 1; \
	fi
