# Vicosa-VMU testbench build and runs

BENCH_DIR      ?= build/bench
BENCH_JOBS     ?= 4
BENCH_CPUS     ?= 8-11
BENCH_PERIOD   ?= 1.25
VERILATOR      ?= verilator
RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SHARED   := tb/vmu_model.sv tb/vmu_agents.sv tb/vmu_sequencer.sv tb/vmu_runs.sv
# Probes bound into units. The sign-off bench may not reach inside the design, so these are
# left out of it, as the page check probe is.
UNIT_PROBES    := tb/vmu_sync_probe.sv tb/vmu_config_probe.sv tb/vmu_tlb_probe.sv
# The page check probe binds into the design, so the sign-off bench is built without it
BENCH_FILES    := $(BENCH_SHARED) $(UNIT_PROBES) tb/vmu_page_probe.sv tb/vmu_tb.sv
INJECT_FILES   := $(BENCH_SHARED) tb/vmu_tlb_probe.sv tb/vmu_inject_tb.sv
BENCH_BINARY   := $(BENCH_DIR)/obj/vmu_tb
INJECT_BINARY  := $(BENCH_DIR)/inject/vmu_inject_tb

# Run names and seeds, as the sign-off configuration lists them
BENCH_RUNS ?= workload:1 faults:2 fof:3 segments:4 masks:5 tlb:6 errors:7 ordering:8 \
              credits:9 csr:10 reset_core:11 reset_fabric:12

# Fault injection inside the design, kept out of the sign-off bench
INJECT_RUNS ?= tlb_parity:17 tlb_sole_free:18

VERILATE = taskset -c $(BENCH_CPUS) $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -Itb -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) $(BENCH_FLAGS)

.PHONY: bench bench-build bench-run bench-inject bench-inject-build bench-clean

bench-build: $(BENCH_BINARY)

bench-inject-build: $(INJECT_BINARY)

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES) tb/vmu_harness.svh tb/vmu_corner_phases.svh tb/vmu_kill_cases.svh tb/vmu_port_cases.svh tb/vmu_survivor_control.svh tb/vmu_reissue_cases.svh tb/vmu_flush_cases.svh tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) --top-module vmu_tb --Mdir $(BENCH_DIR)/obj -o vmu_tb \
	  $(RTL_FILES) $(addprefix -v ,$(CELL_MODELS)) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@touch $@
	@echo "bench built: $(BENCH_BINARY)"

$(INJECT_BINARY): $(RTL_FILES) $(INJECT_FILES) tb/vmu_harness.svh tb/vmu_corner_phases.svh tb/vmu_kill_cases.svh tb/vmu_port_cases.svh tb/vmu_survivor_control.svh tb/vmu_reissue_cases.svh tb/vmu_flush_cases.svh tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) --top-module vmu_inject_tb --Mdir $(BENCH_DIR)/inject -o vmu_inject_tb \
	  $(RTL_FILES) $(addprefix -v ,$(CELL_MODELS)) $(INJECT_FILES) > $(BENCH_DIR)/inject_build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/inject_build.log; exit 1; }
	@touch $@
	@echo "bench built: $(INJECT_BINARY)"

# Runs given as binary:name:seed, with a one-line verdict each
define run_list
	@failed=0; start=$$(date +%s%N); rm -f $(BENCH_DIR)/page_check.txt; \
	for entry in $(1); do \
	  binary=$${entry%%:*}; run=$${entry#*:}; name=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_DIR)/$$name.log; \
	  t0=$$(date +%s%N); \
	  taskset -c $(BENCH_CPUS) $$binary +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s%N); \
	  reason="$$(grep -m 1 -e '%Error' -e 'BENCH FAIL' $$log | cut -c 1-150)"; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=pass; else verdict=FAIL; fi; \
	  if [ $$binary = $(BENCH_BINARY) ] && [ $$verdict = pass ] && ! grep -q '^FIGURE page_check_hit_cycles' $$log; then \
	    verdict=FAIL; reason="the page check probe printed no figure"; fi; \
	  if [ $$verdict = FAIL ]; then failed=$$((failed + 1)); fi; \
	  printf '%-13s %-5s %6d ms  %s\n' $$name $$verdict $$(( (t1 - t0) / 1000000 )) "$$reason"; \
	  grep '^FIGURE' $$log | sed 's/^/              /'; \
	  grep -h '^FIGURE page_check_hit_cycles' $$log | cut -d ' ' -f 3 >> $(BENCH_DIR)/page_check.txt; \
	done; \
	echo "total $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$failed failing"; \
	if [ -s $(BENCH_DIR)/page_check.txt ]; then \
	  echo "longest page check on a micro-TLB hit over $$(wc -l < $(BENCH_DIR)/page_check.txt) runs: $$(sort -n $(BENCH_DIR)/page_check.txt | tail -n 1) cycles"; fi; \
	test $$failed -eq 0
endef

# Every run of both benches
bench: $(BENCH_BINARY) $(INJECT_BINARY)
	$(call run_list,$(addprefix $(BENCH_BINARY):,$(BENCH_RUNS)) $(addprefix $(INJECT_BINARY):,$(INJECT_RUNS)))

bench-inject: $(INJECT_BINARY)
	$(call run_list,$(addprefix $(INJECT_BINARY):,$(INJECT_RUNS)))

# One run: make bench-run TEST=faults SEED=2, or BENCH_TOP=inject for the injection bench
TEST ?= workload
SEED ?= 1
BENCH_TOP ?= main
RUN_BINARY = $(if $(filter inject,$(BENCH_TOP)),$(INJECT_BINARY),$(BENCH_BINARY))
bench-run: $(RUN_BINARY)
	$(RUN_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS)

# Bench against a patched copy of the RTL, which must fail one run with a given message:
# $(call bench_case,patch name,run,seed,message,what the case shows[,more run arguments])
# The fault-injection bench takes the same arguments in inject_case.
CASE_DIR = $(BENCH_DIR)/cases
RTL_ROOT ?= .
CASE_RTL = $(patsubst $(RTL_ROOT)/%,%,$(RTL_FILES))

define patched_case
	@echo "test: $(7)"
	@rm -rf $(CASE_DIR)/$(1)
	@mkdir -p $(CASE_DIR)/$(1)
	@tar -C $(RTL_ROOT) -cf - $(CASE_RTL) | tar -xf - -C $(CASE_DIR)/$(1)
	@patch -s -d $(CASE_DIR)/$(1) -p1 < tests/cases/$(1).patch
	@echo "test: building $(2) on the RTL with tests/cases/$(1).patch"
	@$(VERILATE) --top-module $(2) --Mdir $(CASE_DIR)/$(1)/obj -o $(2) \
	  $(addprefix $(CASE_DIR)/$(1)/,$(CASE_RTL)) $(addprefix -v ,$(CELL_MODELS)) $(3) \
	  > $(CASE_DIR)/$(1)/build.log 2>&1 || { tail -30 $(CASE_DIR)/$(1)/build.log; exit 1; }
	@echo "test: running $(4) seed $(5)"
	@taskset -c $(BENCH_CPUS) $(CASE_DIR)/$(1)/obj/$(2) +test=$(4) +seed=$(5) +period_ns=$(BENCH_PERIOD) $(8) \
	  > $(CASE_DIR)/$(1)/$(4).log 2>&1; \
	  grep -m 1 -e '%Error' -e 'BENCH' $(CASE_DIR)/$(1)/$(4).log | cut -c 1-220; \
	  if grep -q 'BENCH PASS' $(CASE_DIR)/$(1)/$(4).log || ! grep -q '$(6)' $(CASE_DIR)/$(1)/$(4).log; then \
	    echo "test: FAIL, the run did not fail with '$(6)'"; exit 1; fi
	@echo "test: the bench failed as it should"
endef

bench_case = $(call patched_case,$(1),vmu_tb,$(BENCH_FILES),$(2),$(3),$(4),$(5),$(6))
inject_case = $(call patched_case,$(1),vmu_inject_tb,$(INJECT_FILES),$(2),$(3),$(4),$(5),$(6))

# Unit benches of modules whose corners the top never reaches, in the simulator. Each drives
# its module alone and ends with UNIT PASS.
UNIT_DIR   = $(BENCH_DIR)/units
UNIT_SEED ?= 1
UNIT_ROOT ?= .
UNIT_TESTS := order ld_align
unit_sources = $(if $(filter ld_align,$(1)),rtl/vmu_icg.sv) rtl/vmu_$(1).sv

# One unit bench on the RTL below a folder: $(call unit_run,unit,folder,log)
unit_run = timeout 300 taskset -c $(BENCH_CPUS) \
  $(call simulate,vmu_$(1)_tb,$(addprefix $(2)/,$(call unit_sources,$(1))) tb/vmu_$(1)_tb.sv,$(CELL_MODELS)) \
  +seed=$(UNIT_SEED) > $(3) 2>&1

.PHONY: bench-units

bench-units:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	$(foreach unit,$(UNIT_TESTS), \
	  t0=$$(date +%s%N); \
	  $(call unit_run,$(unit),$(UNIT_ROOT),$(UNIT_DIR)/$(unit).log); status=$$?; \
	  t1=$$(date +%s%N); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(UNIT_DIR)/$(unit).log)" = "UNIT PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-13s %-5s %6d ms  %s\n' $(unit) $$verdict $$(( (t1 - t0) / 1000000 )) \
	    "$$(grep -m 1 -e 'UNIT FAIL' -e ' cycle [0-9]*: ' $(UNIT_DIR)/$(unit).log | cut -c 1-150)"; \
	  sed -n '/^$(unit): [0-9]* cycles, /,/^UNIT/p' $(UNIT_DIR)/$(unit).log | grep -v '^UNIT' | sed 's/^/              /';) \
	echo "$(words $(UNIT_TESTS)) unit benches, $$failed failing"; \
	test $$failed -eq 0

# The same unit benches built two-state, as the sign-off bench is
.PHONY: bench-units-two-state
bench-units-two-state:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	$(foreach unit,$(UNIT_TESTS), \
	  $(VERILATE) --top-module vmu_$(unit)_tb --Mdir $(UNIT_DIR)/$(unit)_obj -o vmu_$(unit)_tb \
	    $(addprefix $(UNIT_ROOT)/,$(call unit_sources,$(unit))) $(addprefix -v ,$(CELL_MODELS)) tb/vmu_$(unit)_tb.sv \
	    > $(UNIT_DIR)/$(unit)_build.log 2>&1 || { tail -30 $(UNIT_DIR)/$(unit)_build.log; exit 1; }; \
	  t0=$$(date +%s%N); \
	  timeout 300 taskset -c $(BENCH_CPUS) $(UNIT_DIR)/$(unit)_obj/vmu_$(unit)_tb +seed=$(UNIT_SEED) \
	    > $(UNIT_DIR)/$(unit)_two_state.log 2>&1; status=$$?; \
	  t1=$$(date +%s%N); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(UNIT_DIR)/$(unit)_two_state.log | tail -n 1)" = "UNIT PASS" ]; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-13s %-5s %6d ms  %s\n' $(unit) $$verdict $$(( (t1 - t0) / 1000000 )) \
	    "$$(grep -m 1 -e 'UNIT FAIL' -e ' cycle [0-9]*: ' $(UNIT_DIR)/$(unit)_two_state.log | cut -c 1-150)";) \
	echo "$(words $(UNIT_TESTS)) unit benches built two-state, $$failed failing"; \
	test $$failed -eq 0

# A unit bench on a patched copy of the RTL, which must fail with a given message:
# $(call unit_case,patch name,unit,message,what the case shows)
define unit_case
	@echo "test: $(4)"
	@rm -rf $(CASE_DIR)/$(1)
	@mkdir -p $(CASE_DIR)/$(1)
	@tar -C $(RTL_ROOT) -cf - $(CASE_RTL) | tar -xf - -C $(CASE_DIR)/$(1)
	@patch -s -d $(CASE_DIR)/$(1) -p1 < tests/cases/$(1).patch
	@echo "test: running the $(2) unit bench on the RTL with tests/cases/$(1).patch"
	@$(call unit_run,$(2),$(CASE_DIR)/$(1),$(CASE_DIR)/$(1)/$(2).log); status=$$?; \
	  grep -m 1 -e '$(3)' $(CASE_DIR)/$(1)/$(2).log | cut -c 1-220; \
	  if [ $$status -eq 0 ] || ! grep -q '$(3)' $(CASE_DIR)/$(1)/$(2).log; then \
	    echo "test: FAIL, the unit bench did not fail with '$(3)'"; exit 1; fi
	@echo "test: the unit bench failed as it should"
endef

.PHONY: test-index-reads test-page-check test-survivors

test-index-reads:
	$(call bench_case,index_want_outside_run,faults,2,index row read of,index rows fetched outside the run state must fail the index read count)
	$(call bench_case,index_rows_kept,ordering,8,completed without reading row,index rows kept for the next instruction must fail the index read count)

test-page-check:
	$(call bench_case,page_check_extra_stage,workload,1,page check on a micro-TLB hit took,a register stage added between P6 and P7 must fail the page check latency assertion)

# Mutants that the sign-off draw left alive. The victim and reload cases run on past the probes'
# errors, so that the port checks behind them are seen to fail as well.
test-survivors:
	$(call bench_case,tlb_victim_in_use,faults,2,vluxei32 sew 8 index v16 v8,a refill of a full micro-TLB into the entry that lane 0 reads must fail the load data check,+verilator+error+limit+1000)
	$(call bench_case,drained_at_retirement,ordering,8,seq_stores_drained high in cycle,a drain output that misses a retirement must fail the drain check after a kill)
	$(call bench_case,config_load_early,csr,10,core copy of PMP entry,a configuration entry loaded before its toggle has crossed must fail the crossing probe)
	$(call bench_case,config_load_early,reset_core,11,trap 1 trim 0 expected,a core that takes issue before the last PMP entry of its reload must fail the first access check,+verilator+error+limit+1000)
	$(call bench_case,sync_stage_kept,reset_fabric,12,synchroniser,a synchroniser stage that keeps sampling in reset must fail the synchroniser probe)
	$(call unit_case,order_lone_lane1,order,ord_block 1,a store on lane 1 alone that widens its range to lane 0's line must fail the order unit bench)
	$(call unit_case,ld_align_lane1_byte2,ld_align,byte 2 written with,lane 1's byte 2 taken from the wrong byte of its word must fail the load aligner bench)
	$(call inject_case,tlb_free_entry_25,tlb_sole_free,18,refill waited,a refill that waits while entry 25 is the only free entry must fail the replacement probe)
	$(call inject_case,tlb_skip_entry_25,tlb_sole_free,18,expected entry 25,a victim search that never takes entry 25 must fail the replacement probe)

bench-clean:
	rm -rf $(BENCH_DIR)
