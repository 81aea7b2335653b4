# Testbench runs under Poppy
#
# tests/run_bench.sh --other-simulator calls the target below with the file list that it wrote. Each run is
# written as plusargs joined by commas (test=gaps,seed=2) and leaves OUT/run.RUN.log. Compiled work is kept in
# OUT/cache between runs.

FILELIST ?= build/bench/files.f
OUT ?= build/bench/other
TOP ?= tarpon_sf_tb
PERIOD ?= 8.3167
RUNS ?= test=workload
BENCH_THREADS ?= 3

POPPY_SIM = poppy sim -f $(FILELIST) --top $(TOP) --timescale 1ns/1ps -DFUNCTIONAL \
  --threads 1 --build-threads $(BENCH_THREADS) --cache $(OUT)/cache

.PHONY: bench-runs
bench-runs:
	@mkdir -p $(OUT)
	@for run in $(RUNS); do \
	  echo "bench: $$run"; \
	  $(POPPY_SIM) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(PERIOD) > $(OUT)/run.$$run.log 2>&1 || true; \
	done
