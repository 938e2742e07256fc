# Power and area baseline

# Final database of a build, with its netlist and parasitics beside it, and its sign-off power check:
# make baseline BASELINE_DB=build/vmu/final/vmu.odb BASELINE_POWER=build/signoff/vmu
BASELINE_DB ?= build/$(DESIGN)_eco/final/$(DESIGN).odb
BASELINE_POWER ?= build/signoff/base11_power
BASELINE_NETLIST ?= $(dir $(BASELINE_DB))$(DESIGN)_final.v
BASELINE_SPEF ?= $(dir $(BASELINE_DB))$(DESIGN)_final.spef
BASELINE_DEF ?= $(dir $(BASELINE_DB))$(DESIGN)_final.def
BASELINE_RECORD ?= runs/signoff.csv
BASELINE_LIMITS ?= signoff/$(DESIGN).limits.toml
BASELINE_OUT ?= build/baseline
BASELINE_CPUS ?= 14
BASELINE_HOLD_LIMIT ?=

# One run: $(call baseline_run,NETLIST,POWER,FOLDER)
baseline_run = FLOW_THREADS=1 taskset -c $(BASELINE_CPUS) python3 scripts/baseline.py \
  --db $(BASELINE_DB) --netlist $(1) --spef $(BASELINE_SPEF) --power $(2) --output $(3) \
  --sdc constraints/$(DESIGN)_func.sdc --lef $(LEFS) --def $(BASELINE_DEF) --record $(BASELINE_RECORD) --limits $(BASELINE_LIMITS) \
  --slow-liberty "$(GRADED)" --fast-liberty "$(GRADED_FAST)" \
  --layout "$(call layout_report,scripts/baseline_clock.tcl)" $(if $(BASELINE_HOLD_LIMIT),--hold-limit $(BASELINE_HOLD_LIMIT))

.PHONY: baseline test-baseline

baseline:
	@$(call baseline_run,$(BASELINE_NETLIST),$(BASELINE_POWER),$(BASELINE_OUT))

# Each bad input must stop the baseline with its own message: NAME:NETLIST:POWER:MESSAGE
BASELINE_TEST := $(BASELINE_OUT)/test
BASELINE_CASES := \
  power_short:$(BASELINE_NETLIST):$(BASELINE_TEST)/power_short:report.json\ has\ no\ figure\ leakage_power_mw \
  unknown_cell:tests/cases/baseline_unknown_cell.v:$(BASELINE_POWER):cell\ BUFx2_ASAP7_75t_XL\ has\ no\ LEF\ size \
  unknown_prefix:tests/cases/baseline_unknown_prefix.v:$(BASELINE_POWER):names\ that\ look\ inserted\ match\ no\ rule:\ fix_hold \
  hold_limit:$(BASELINE_NETLIST):$(BASELINE_POWER):8,767\ hold\ buffers,\ over\ the\ limit\ of\ 3,000

test-baseline: BASELINE_HOLD_LIMIT := 3000
test-baseline: tests/cases/baseline_power_short.py tests/cases/baseline_unknown_cell.v tests/cases/baseline_unknown_prefix.v
	@mkdir -p $(BASELINE_TEST)
	@python3 tests/cases/baseline_power_short.py $(BASELINE_POWER) $(BASELINE_TEST)/power_short leakage_power_mw
	@status=0; \
	for case in $(BASELINE_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; netlist=$${rest%%:*}; rest=$${rest#*:}; power=$${rest%%:*}; message=$${rest#*:}; \
	  echo "test: $$name must stop the baseline with: $$message"; \
	  $(call baseline_run,$$netlist,$$power,$(BASELINE_TEST)/$$name) > $(BASELINE_TEST)/$$name.log 2>&1; code=$$?; \
	  grep -h "^baseline: FAIL\|^baseline: unmatched" $(BASELINE_TEST)/$$name.log; \
	  echo "test: $$name ended with status $$code"; \
	  if [ $$code -eq 0 ]; then echo "test: $$name passed the baseline"; status=1; \
	  elif ! grep -q "^baseline: FAIL .*$$message$$" $(BASELINE_TEST)/$$name.log; then \
	    echo "test: $$name failed for another reason"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "test: the baseline failed on every bad input as it should"; fi; \
	exit $$status
