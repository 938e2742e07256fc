# Vicosa-VMU testbench build and runs

BENCH_DIR      ?= build/bench
BENCH_JOBS     ?= 4
BENCH_CPUS     ?= 8-11
BENCH_PERIOD   ?= 1.25
VERILATOR      ?= verilator
RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES    := tb/vmu_model.sv tb/vmu_agents.sv tb/vmu_sequencer.sv tb/vmu_runs.sv tb/vmu_tb.sv
BENCH_BINARY   := $(BENCH_DIR)/obj/vmu_tb

# Run names and seeds, as the sign-off configuration lists them
BENCH_RUNS ?= workload:1 faults:2 fof:3 segments:4 masks:5 tlb:6 errors:7 ordering:8 \
              credits:9 csr:10 reset_core:11 reset_fabric:12

.PHONY: bench bench-build bench-run bench-clean

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	taskset -c $(BENCH_CPUS) $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module vmu_tb --timescale 1ns/1ps \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) $(BENCH_FLAGS) \
	  --Mdir $(BENCH_DIR)/obj -o vmu_tb \
	  $(RTL_FILES) $(addprefix -v ,$(CELL_MODELS)) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@echo "bench built: $(BENCH_BINARY)"

# Every run, with a one-line verdict each
bench: $(BENCH_BINARY)
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_DIR)/$$name.log; \
	  t0=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-13s %-5s %6d ms  %s\n' $$name $$verdict $$(( (t1 - t0) / 1000000 )) \
	    "$$(grep -m 1 -e '%Error' -e 'BENCH FAIL' $$log | cut -c 1-150)"; \
	  grep '^FIGURE' $$log | sed 's/^/              /'; \
	done; \
	echo "total $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$failed failing"; \
	test $$failed -eq 0

# One run: make bench-run TEST=faults SEED=2
TEST ?= workload
SEED ?= 1
bench-run: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS)

bench-clean:
	rm -rf $(BENCH_DIR)
