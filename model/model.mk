# Protocol models

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODEL_CPUS  ?= 0,1
MODEL_LIMIT ?= 300
MODELS      := vmu_messages vmu_commit

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier)

# Generate the verifier with two threads, liveness in place of deadlock
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --quiet --threads 2 --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Check, pinned, and fail on any error or overrun
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model: checking $* on cpus $(MODEL_CPUS), limit $(MODEL_LIMIT) s"
	@timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPUS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v "^	 thread\|liveness constraints proved" $(MODEL_BUILD)/$*.log | tail -n 60; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$*.log | tail -n 1; \
	  echo "model: $* FAILED (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@echo "model: $* passed"
	@touch $@
