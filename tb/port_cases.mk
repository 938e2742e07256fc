# Vicosa-VMU port cases on the 1.2 RTL

# Cases and the runs that hold them
PORT_CASES    := load_passes_store:ordering pmp_torn_entry:csr index_read_after_done:faults \
                 sterr_saturated:errors indexed_store_rate:workload ahb_after_reset:reset_fabric
PORT_CASE_DIR  = $(ECO_DIR)/port_cases

.PHONY: test-port-cases

# Each case alone on the 1.2 RTL, with its run's seed, must fail with a line that begins with its
# name. The bench is the one that eco-bench builds.
test-port-cases: $(ECO_SOURCE_STEP)
	@echo "test: each port case alone must fail on the 1.2 RTL with a line that begins with its name"
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_DIR)/bench RTL_FILES="$(ECO_RTL)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)"
	@mkdir -p $(PORT_CASE_DIR)
	@failed=0; \
	for entry in $(PORT_CASES); do \
	  name=$${entry%%:*}; run=$${entry#*:}; \
	  seed=$$(echo $(BENCH_RUNS) | tr ' ' '\n' | sed -n "s/^$$run://p"); \
	  log=$(PORT_CASE_DIR)/$$name.log; \
	  t0=$$(date +%s%N); \
	  taskset -c $(BENCH_CPUS) $(ECO_DIR)/bench/obj/vmu_tb +test=$$run +seed=$$seed +case=$$name \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s%N); \
	  line="$$(grep -m 1 -e "%Error.*cycle [0-9]*: $$name: " $$log | sed 's/.*cycle [0-9]*: //' | cut -c 1-160)"; \
	  if [ -n "$$line" ] && ! grep -q 'BENCH PASS' $$log; then verdict=fails; \
	  else verdict=PASSES; failed=$$((failed + 1)); line="no line begins with $$name ($$log)"; fi; \
	  printf '%-22s %-13s %-6s %6d ms  %s\n' $$name $$run $$verdict $$(( (t1 - t0) / 1000000 )) "$$line"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "test: FAIL, $$failed cases did not fail on the 1.2 RTL"; exit 1; fi
	@echo "test: every port case failed on the 1.2 RTL as it should"

.PHONY: test-cases-pass fix-case-runs

# Each kill and port case alone on the bench of $(ECO_DIR), with its run's seed, must pass. On the
# 1.3 RTL: make fix-case-runs, after fix-bench has built that bench.
test-cases-pass:
	@echo "test: each kill and port case alone must pass on the RTL of $(ECO_DIR)"
	@mkdir -p $(ECO_DIR)/case_runs
	@failed=0; \
	for entry in $(KILL_CASES) $(PORT_CASES); do \
	  name=$${entry%%:*}; run=$${entry#*:}; \
	  seed=$$(echo $(BENCH_RUNS) | tr ' ' '\n' | sed -n "s/^$$run://p"); \
	  log=$(ECO_DIR)/case_runs/$$name.log; \
	  t0=$$(date +%s%N); \
	  timeout 300 taskset -c $(BENCH_CPUS) $(ECO_DIR)/bench/obj/vmu_tb +test=$$run +seed=$$seed +case=$$name \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s%N); \
	  last="$$(grep '^BENCH' $$log | tail -n 1)"; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then verdict=passes; line="$$last"; \
	  else verdict=FAILS; failed=$$((failed + 1)); \
	    line="$$(grep -m 1 -e '%Error' -e '^BENCH' $$log | cut -c 1-160)"; line="$${line:-no verdict in $$log}"; fi; \
	  printf '%-22s %-13s %-6s %6d ms  %s\n' $$name $$run $$verdict $$(( (t1 - t0) / 1000000 )) "$$line"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "test: FAIL, $$failed cases did not pass alone"; exit 1; fi
	@echo "test: every kill and port case passed alone"

fix-case-runs:
	@$(MAKE) --no-print-directory test-cases-pass $(FIX_SOURCES)
