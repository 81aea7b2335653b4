# Hand-off views of the top

HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
HANDOFF_SCENES := $(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(pair))))
HANDOFF_LIBS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF)/$(TOP)_$(scene).lib)
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(notdir $(HANDOFF_LIBS)) $(TOP).v \
  $(foreach scene,$(HANDOFF_SCENES),$(TOP)_$(scene).spef) $(notdir $(TOP_SDC) $(TOP_SHIFT_SDC))

# The manifest notes uncommitted changes to these
HANDOFF_SOURCES := Makefile design.json designs rtl constraints flow tools

.PHONY: handoff

handoff: top-route top-gds
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff: views of $(TOP) in $(HANDOFF)"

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

# Copy the layout, the netlist, the parasitics and the constraints
	@cp $(TOP_BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	@cp $(TOP_BUILD)/final.v $(HANDOFF)/$(TOP).v
	@for scene in $(HANDOFF_SCENES); do cp $(TOP_BUILD)/parasitics/$$scene.spef $(HANDOFF)/$(TOP)_$$scene.spef; done
	@cp $(TOP_SDC) $(TOP_SHIFT_SDC) $(HANDOFF)/
	@echo "== handoff: copied the GDS, netlist, parasitics and constraints"

# List the files with their checksums and the commit
	@commit=$$(git rev-parse --short HEAD); \
	if ! git diff --quiet HEAD -- $(HANDOFF_SOURCES); then commit="$$commit, with uncommitted changes"; fi; \
	{ echo "$(TOP) hand-off views, built from commit $$commit"; echo; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $(HANDOFF)/MANIFEST.txt
	@echo "== handoff: wrote $(HANDOFF)/MANIFEST.txt"
	@cd $(HANDOFF) && ls -l $(HANDOFF_FILES) MANIFEST.txt | awk '{printf "   %-36s %12d bytes\n", $$9, $$5}'
