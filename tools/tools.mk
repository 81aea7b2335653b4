# Tool layer
#
# The rest of the build names no tool. It calls the commands below, which take the arguments shown.

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Synthesis: TOP OUT_DIR SDC RESET SOURCES...
SYNTHESIZE = env THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTHESIZE_FILES = tools/synth.tcl

# Layout: SCRIPT, with FLOW_BUILD in the environment
LAYOUT = env FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_FILES = $(wildcard tools/hooks/*.tcl)

# Equivalence of a synthesized level: TOP LEVEL_DIR SOURCES...
EQUIVALENCE = env THREADS=$(THREADS) tools/eqcheck.sh
EQUIVALENCE_FILES = tools/eqcheck.sh tools/strip_ports.py $(wildcard tools/eqcheck_*.yaml)

# Pictures: SCRIPT, with the open OpenROAD
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# GDS: the routed DEF with the kit's cell layouts, by KLayout's Python
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM = $(or $(PYTHON_EXE),python3) flow/common/gds.py --tech $(KIT_PLATFORM)/sg13g2.lyt \
  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  --cells $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds
