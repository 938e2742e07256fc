# Vicosa-VMU flush cases

# Cases and the runs that hold them
FLUSH_CASES := kill_load_store_fault:ordering kill_store_fault:ordering

.PHONY: test-flush-cases test-flush-cases-pass

# Keep the logs apart from those of the reissue cases
test-flush-cases test-flush-cases-pass: REISSUE_CASE_DIR = $(ECO_DIR)/flush_cases

# Each case alone on the 1.4 RTL, with its run's seed, must fail, and the first error of the run must
# begin with the case's name
test-flush-cases: $(ECO_SOURCE_STEP)
	@echo "test: each flush case alone must fail on the RTL of $(ECO_SRC), its first error beginning with its name"
	$(call reissue_runs,PASSES,fails,fails,$(FLUSH_CASES))
	@echo "test: every flush case failed under its own name"

# Each case alone must pass on an RTL whose kill discards the store elements that it has not sent to
# the cache
test-flush-cases-pass: $(ECO_SOURCE_STEP)
	@echo "test: each flush case alone must pass on the RTL of $(ECO_SRC)"
	$(call reissue_runs,passes,FAILS,passes,$(FLUSH_CASES))
	@echo "test: every flush case passed alone"
