# Changed copy of the RTL and bench for the metal-only ECO
#
# The base's rtl/ and tb/ stay as released. make copies them to ECO_SOURCES and applies the ECO's patch there,
# and the ECO's design file lists that copy.

ECO_PATCH ?= eco/lane_mask.patch
ECO_SOURCES := build/eco/src
ECO_JSON := designs/tarpon_sf.eco.json

.PHONY: eco-sources

eco-sources:
	@echo "== eco: $(ECO_PATCH) applied to a copy of rtl/ and tb/ in $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	@patch --quiet --batch --forward -p1 -d $(ECO_SOURCES) < $(ECO_PATCH) || \
	  { echo "== eco: FAILED, $(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	@find $(ECO_SOURCES) -name '*.orig' -o -name '*.rej' | grep . && { echo "== eco: FAILED, leftovers of the patch"; exit 1; } || true
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); missing = [f for f in d["files"] + d["bench"]["files"] if not os.path.isfile(f)]; sys.exit("== eco: FAILED, missing " + " ".join(missing) if missing else 0)' $(ECO_JSON)

# Synthesize the changed RTL, which the ECO's equivalence proof compares with the ECO'd netlist
ECO_SYNTH := build/eco/synth
ECO_RTL = $(call design_key,$(ECO_JSON),["files"])

.PHONY: eco-synth

eco-synth: eco-sources
	@$(STAGE) synth $(ECO_SYNTH) \
	  $(addprefix -i ,$(ECO_JSON) $(ECO_RTL) $(TOP_SDC) $(TOP_SYNTHESIZE_FILES)) -o $(ECO_SYNTH)/synth.v -- \
	  $(call top_synthesize,$(ECO_SYNTH),$(TOP_SDC),$(TOP_RESETS),$(ECO_RTL))
	@sed -n 's/^-- /   /p' $(ECO_SYNTH)/synth.log
