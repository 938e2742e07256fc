# Vicosa-VMU kill cases on the 1.2 RTL

# Cases and the runs that hold them
KILL_CASES    := kill_reissue_rows:ordering kill_rows_offered:ordering kill_pending_retire:ordering \
                 kill_ended_stores:ordering kill_ended_loads:ordering
KILL_CASE_DIR  = $(ECO_DIR)/kill_cases

.PHONY: test-kill-cases

# Each case alone on the 1.2 RTL, with its run's seed, must fail, and the first error of the run must
# begin with the case's name. The bench is the one that eco-bench builds.
test-kill-cases: $(ECO_SOURCE_STEP)
	@echo "test: each kill case alone must fail on the 1.2 RTL, its first error beginning with its name"
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_DIR)/bench RTL_FILES="$(ECO_RTL)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)"
	@mkdir -p $(KILL_CASE_DIR)
	@failed=0; \
	for entry in $(KILL_CASES); do \
	  name=$${entry%%:*}; run=$${entry#*:}; \
	  seed=$$(echo $(BENCH_RUNS) | tr ' ' '\n' | sed -n "s/^$$run://p"); \
	  log=$(KILL_CASE_DIR)/$$name.log; \
	  t0=$$(date +%s%N); \
	  timeout 300 taskset -c $(BENCH_CPUS) $(ECO_DIR)/bench/obj/vmu_tb +test=$$run +seed=$$seed +case=$$name \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s%N); \
	  first="$$(grep -m 1 -e '%Error' -e '^BENCH' $$log)"; \
	  case "$$first" in \
	    *"%Error"*": $$name: "*) verdict=fails; line="$$name: $${first#*: $$name: }";; \
	    *) verdict=WRONG; line="$${first:-no verdict in $$log}"; failed=$$((failed + 1));; \
	  esac; \
	  printf '%-20s %-9s %-6s %6d ms  %s\n' $$name $$run $$verdict $$(( (t1 - t0) / 1000000 )) \
	    "$$(echo "$$line" | cut -c 1-180)"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "test: FAIL, $$failed cases did not fail under their own names"; exit 1; fi
	@echo "test: every kill case failed on the 1.2 RTL as it should"
