# Vicosa-VMU reissue cases

# Cases and the runs that hold them
REISSUE_CASES    := reissue_store_write:ordering reissue_held_row:ordering reissue_strided_rows:ordering \
                    reissue_older_kill:ordering reissue_page_kept:ordering
# Cases that the 1.3 RTL passes as well, run only where a pass is required
REISSUE_PASS_CASES := reissue_store_load:ordering
REISSUE_CASE_DIR  = $(ECO_DIR)/reissue_cases

# Run each case alone on the bench of $(ECO_DIR) with its run's seed and print its first error. A
# failing run counts only when that error begins with the case's name:
# $(call reissue_runs,word for a pass,word for a failure under the name,word that every case needs,cases)
define reissue_runs
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_DIR)/bench RTL_FILES="$(ECO_RTL)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)"
	@mkdir -p $(REISSUE_CASE_DIR)
	@failed=0; \
	for entry in $(4); do \
	  name=$${entry%%:*}; run=$${entry#*:}; \
	  seed=$$(echo $(BENCH_RUNS) | tr ' ' '\n' | sed -n "s/^$$run://p"); \
	  log=$(REISSUE_CASE_DIR)/$$name.log; \
	  t0=$$(date +%s%N); \
	  timeout 300 taskset -c $(BENCH_CPUS) $(ECO_DIR)/bench/obj/vmu_tb +test=$$run +seed=$$seed +case=$$name \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s%N); \
	  first="$$(grep -m 1 -e '%Error' -e '^BENCH' $$log)"; \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then verdict=$(1); \
	  else case "$$first" in \
	    *"%Error"*": $$name: "*) verdict=$(2); first="$$name: $${first#*: $$name: }";; \
	    *) verdict=WRONG; first="$${first:-no verdict in $$log}";; \
	  esac; fi; \
	  if [ $$verdict != $(3) ]; then failed=$$((failed + 1)); fi; \
	  printf '%-22s %-9s %-6s %6d ms  %s\n' $$name $$run $$verdict $$(( (t1 - t0) / 1000000 )) \
	    "$$(echo "$$first" | cut -c 1-180)"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "test: FAIL, $$failed cases without the verdict $(3)"; exit 1; fi
endef

.PHONY: test-reissue-cases test-reissue-cases-pass

# Each case alone on the 1.3 RTL, with its run's seed, must fail, and the first error of the run must
# begin with the case's name
test-reissue-cases: $(ECO_SOURCE_STEP)
	@echo "test: each reissue case alone must fail on the RTL of $(ECO_SRC), its first error beginning with its name"
	$(call reissue_runs,PASSES,fails,fails,$(REISSUE_CASES))
	@echo "test: every reissue case failed under its own name"

# Each case alone must pass on an RTL that keeps a killed load ahead of the younger store issued
# again after it
test-reissue-cases-pass: $(ECO_SOURCE_STEP)
	@echo "test: each reissue case alone must pass on the RTL of $(ECO_SRC)"
	$(call reissue_runs,passes,FAILS,passes,$(REISSUE_CASES) $(REISSUE_PASS_CASES))
	@echo "test: every reissue case passed alone"
