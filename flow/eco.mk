# Metal-only ECO of the signed-off top
#
# The ECO starts from the signed-off top in ECO_BASE_BUILD and writes to a folder of its own, so that the
# base stays as sign-off read it. ECO_CHANGES is the change list that flow/common/metal_eco.tcl applies.

ECO_BASE_BUILD ?= $(TOP_BUILD)
ECO_BUILD ?= build/eco/$(TOP)
ECO_CHANGES ?= flow/eco/control_bit.changes
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP).eco
ECO_LAYOUT_RUN = env FLOW_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) ECO_LEVEL=top \
  ECO_BASE=$(ECO_BASE_BUILD)/final.odb ECO_CHANGES=$(ECO_CHANGES) $(TOP_LAYOUT)

.PHONY: eco-base-check eco-route eco-fill eco-gds eco-check eco-signoff

# Compare the base with the committed digest of the signed-off release before the change
eco-base-check:
	@echo "== eco: base layers of $(ECO_BASE_BUILD)/final.gds against $(BASE_DIGESTS)/$(TOP).base.txt"
	@$(BASE_LAYERS) compare $(ECO_BASE_BUILD)/final.gds --top $(TOP) --digest $(BASE_DIGESTS)/$(TOP).base.txt

# Reconnect the spares and route the touched nets again, every cell held where it stands
eco-route: eco-base-check
	@$(STAGE) eco $(ECO_BUILD) \
	  $(addprefix -i ,$(ECO_BASE_BUILD)/final.odb $(ECO_CHANGES) $(TOP_SDC) $(TOP_COMMON) flow/common/metal_eco.tcl) \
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

# Judge the ECO'd top: cells and base layers frozen, electrical rules, DRC and LVS
eco-signoff: eco-gds
	signoff run signoff/$(TOP).eco.toml -D base=$(ECO_BASE_BUILD) -D eco=$(ECO_BUILD) -D tile=$(TILE_BUILD) \
	  --only frozen,electrical,slack,drc,lvs --out $(ECO_SIGNOFF_OUT) -j $(THREADS)
