# Power of the final netlists under Poppy

POWER_BUILD := build/power
POWER_THREADS := 4
POWER_PERIOD ?= 8.3167
POWER_IDLE_FROM_NS ?= 5000
POWER_IDLE_CYCLES ?= 4000
POWER_RUNS ?= workload idle gaps masked
POWER_MASK ?= 1
POWER_SEED ?= 1
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_TOP_BUILD ?= build/tarpon_sf
POWER_TILE_BUILD ?= build/tarpon_tile
POWER_TOP_PARASITICS ?= $(POWER_TOP_BUILD)/parasitics/typ_1p20V_25C.spef
POWER_TILE_PARASITICS ?= $(POWER_TILE_BUILD)/parasitics/typ_1p20V_25C.spef

POWER_SIMULATE = poppy sim -f $(POWER_BUILD)/files.f --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
  -initreg random:$(POWER_SEED) --seed $(POWER_SEED) --threads 1 --build-threads $(POWER_THREADS) \
  --cache $(POWER_BUILD)/cache
POWER_NETLISTS := $(POWER_BUILD)/tarpon_tile/final.v $(POWER_BUILD)/tarpon_sf/final.v

.PHONY: idle-power idle-power-eco

idle-power: override THREADS = $(POWER_THREADS)
idle-power: $(POWER_NETLISTS) $(POWER_BUILD)/files.f
	@mkdir -p $(POWER_BUILD)/logs
	@$(foreach run,$(POWER_RUNS),$(call power_run,$(run)) &&) true
	@for run in $(POWER_RUNS); do \
	  sed -n '/^summary/,/^$$/p' $(POWER_BUILD)/reports/power_$$run.rpt | sed "s/^summary/== power $$run:/"; \
	done

# The same runs on the ECO'd top, with the base's tile, into a folder of their own
# The ECO's netlist holds the renamed spare flops of the lane mask. The benches other than the masked run leave
# the mask at its reset value of 0, so every lane runs as in the base.
ECO_POWER_BUILD ?= build/power/eco

idle-power-eco:
	@$(MAKE) --no-print-directory idle-power POWER_BUILD=$(ECO_POWER_BUILD) POWER_TOP_BUILD=$(ECO_BUILD) \
	  POWER_TOP_PARASITICS=$(ECO_BUILD)/parasitics/typ_1p20V_25C.spef

# Write each level's netlist from its final database, fill and decap cells included
define power_netlist
@mkdir -p $(@D)
@ln -sf $(abspath $<) $(@D)/final.odb
@env FLOW_BUILD=$(@D) NETLIST_STAGE=final $(LAYOUT) flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
  || { tail -n 20 $(@D)/netlist.log; exit 1; }
@echo "== power: netlist $@ from $<"
endef

$(POWER_NETLISTS): override THREADS = $(POWER_THREADS)

$(POWER_BUILD)/tarpon_tile/final.v: $(POWER_TILE_BUILD)/final.odb flow/common/write_netlist.tcl
	$(power_netlist)

$(POWER_BUILD)/tarpon_sf/final.v: $(POWER_TOP_BUILD)/final.odb flow/common/write_netlist.tcl
	$(power_netlist)

# List the models and the netlists
# The kit's clock gate model relies on timing checks that -nospecify drops, so the model in scripts/scan_shift
# comes first and the kit's file is read as a library (-v) for the other cells.
$(POWER_BUILD)/files.f: $(POWER_NETLISTS)
	@mkdir -p $(@D)
	@{ echo scripts/scan_shift/sg13g2_slgcp_1.v; \
	  echo $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  echo $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v; \
	  echo $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v; \
	  echo $(POWER_BUILD)/tarpon_tile/final.v; \
	  echo $(POWER_BUILD)/tarpon_sf/final.v; } > $@

# One run: the simulation and its pass line, the activity on the pins, and the power session
# The idle run counts from POWER_IDLE_FROM_NS on, a whole number of ns (--activity-from takes ps), and the bench
# runs from the start. The masked run is the idle stimulus with the lanes of POWER_MASK masked and every lane fed
# the workload's candidates at full rate; it counts from the start too and ends after as many clk cycles as the
# workload run, read from that run's log, so that the two average over the same time.
power_benches = idle masked
power_top = $(if $(filter $(power_benches),$(1)),idle_tb,tarpon_sf_tb)
power_pass = $(if $(filter idle,$(1)),IDLE PASS,$(if $(filter masked,$(1)),MASKED PASS,BENCH PASS))
power_arguments = $(if $(filter idle,$(1)),tests/power/idle_tb.sv --top idle_tb \
  --activity-from $(POWER_IDLE_FROM_NS)000 \
  +idle_from_ns=$(POWER_IDLE_FROM_NS) +idle_cycles=$(POWER_IDLE_CYCLES),$(if $(filter masked,$(1)),\
  tests/power/idle_tb.sv --top idle_tb +run=masked +mask=$(POWER_MASK) +seed=$(POWER_SEED) \
  +window_cycles=$$window,tb/tarpon_sf_tb.sv --top tarpon_sf_tb \
  +test=$(1))) --activity-scope $(call power_top,$(1)).dut +period_ns=$(POWER_PERIOD)

# Take the workload run's length in clk cycles from its log, which must hold its pass line
define power_window
window=$$(sed -n 's/^FIGURE cycles \([0-9][0-9]*\)$$/\1/p' $(POWER_BUILD)/logs/simulate_workload.log 2>/dev/null \
  | tail -n 1); \
if [ -z "$$window" ] || ! grep -qx 'BENCH PASS' $(POWER_BUILD)/logs/simulate_workload.log; then \
  echo "== power $(1): FAIL, no passed workload run with its cycle count in $(POWER_BUILD)/logs"; \
  exit 1; \
fi; \
echo "== power $(1): window of $$window clk cycles, the workload run's";
endef

define power_run
{ echo "== power $(1): simulating the final netlists"; \
  $(if $(filter masked,$(1)),$(call power_window,$(1))) \
  $(POWER_SIMULATE) $(call power_arguments,$(1)) --activity $(POWER_BUILD)/$(1).saif \
    > $(POWER_BUILD)/logs/simulate_$(1).log 2>&1; \
  status=$$?; \
  grep -E '^(run |idle: |masked: |FIGURE )' $(POWER_BUILD)/logs/simulate_$(1).log | tail -n 3; \
  if [ $$status -ne 0 ] || ! grep -qx '$(call power_pass,$(1))' $(POWER_BUILD)/logs/simulate_$(1).log; then \
    echo "== power $(1): FAIL, no '$(call power_pass,$(1))' (status $$status, $(POWER_BUILD)/logs/simulate_$(1).log)"; \
    exit 1; \
  fi; \
  python3 flow/top/power_activity.py --activity $(POWER_BUILD)/$(1).saif \
    $(addprefix --netlist ,$(POWER_NETLISTS)) --top tarpon_sf --scope $(call power_top,$(1))/dut \
    --out $(POWER_BUILD)/$(1).pins.saif || exit 1; \
  env FLOW_BUILD=$(POWER_BUILD) POWER_RUN=$(1) POWER_ACTIVITY=$(POWER_BUILD)/$(1).pins.saif \
    POWER_SCOPE=$(call power_top,$(1))/dut POWER_TOP_NETLIST=$(POWER_BUILD)/tarpon_sf/final.v \
    POWER_TILE_NETLIST=$(POWER_BUILD)/tarpon_tile/final.v \
    POWER_TOP_PARASITICS=$(POWER_TOP_PARASITICS) POWER_TILE_PARASITICS=$(POWER_TILE_PARASITICS) \
    sta -no_splash -threads $(POWER_THREADS) -exit flow/top/idle_power.tcl \
    > $(POWER_BUILD)/logs/power_$(1).log 2>&1; \
  status=$$?; \
  grep '^-- ' $(POWER_BUILD)/logs/power_$(1).log | tail -n 2; \
  if [ $$status -ne 0 ] || ! grep -q '^-- power $(1): total' $(POWER_BUILD)/logs/power_$(1).log; then \
    echo "== power $(1): FAIL, see $(POWER_BUILD)/logs/power_$(1).log"; \
    exit 1; \
  fi; }
endef
