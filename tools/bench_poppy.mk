# Testbench runs under Poppy

BENCH_POPPY_DIR ?= build/bench_poppy
BENCH_POPPY_TIME_LIMIT ?= 900

# Messages of the simulator that fail a run: compile errors, $error, $fatal and failed assertions
poppy_errors := -e ': error: ' -e '^ERROR: ' -e '^FATAL: ' -e 'BENCH FAIL'

.PHONY: bench-poppy

# Every sign-off run in four states, with a one-line verdict each, as the Verilator runs give
# The file lists come from tb/bench.mk, which is read after this file, so only the recipe names them.
# The twelve calls compile once, because the later ones find the build in the cache folder.
bench-poppy:
	@test -n "$(BENCH_RUNS)" || { echo "bench-poppy: no runs named, tb/bench.mk was not read"; exit 1; }
	@mkdir -p $(BENCH_POPPY_DIR)
	@echo "bench-poppy: $(words $(BENCH_RUNS)) runs on CPUs $(BENCH_CPUS), at most $(BENCH_POPPY_TIME_LIMIT) s each, logs in $(BENCH_POPPY_DIR)"
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_POPPY_DIR)/$$name.log; \
	  t0=$$(date +%s%N); \
	  timeout $(BENCH_POPPY_TIME_LIMIT) taskset -c $(BENCH_CPUS) \
	    $(call simulate,vmu_tb,--timescale 1ns/1ps -Itb --cache $(BENCH_POPPY_DIR)/cache $(RTL_FILES) $(BENCH_FILES),$(CELL_MODELS)) \
	    --seed $$seed +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  t1=$$(date +%s%N); \
	  reason="$$(grep -m 1 $(poppy_errors) $$log | cut -c 1-150)"; \
	  if [ $$status -eq 124 ]; then reason="no end within $(BENCH_POPPY_TIME_LIMIT) s"; \
	  elif [ $$status -ne 0 ] && [ -z "$$reason" ]; then reason="exit status $$status"; \
	  elif [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] && [ -z "$$reason" ]; then reason="no BENCH PASS at the end"; fi; \
	  if [ $$status -eq 0 ] && [ -z "$$reason" ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-13s %-5s %6d ms  %s\n' $$name $$verdict $$(( (t1 - t0) / 1000000 )) "$$reason"; \
	  grep '^FIGURE' $$log | sed 's/^/              /'; \
	done; \
	echo "total $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$failed failing"; \
	test $$failed -eq 0
