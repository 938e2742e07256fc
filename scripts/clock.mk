# Clock tree and cell mix report

# Stage to report, with extracted parasitics once routed: make clock-report CLOCK_STAGE=hold
# the last stage that the final one reads
CLOCK_STAGE ?= $(if $(FLOW_TRUNKS),trunks,$(if $(FLOW_FAST_ALONE),eco_fast,eco))
CLOCK_SPEF ?= $(if $(filter route eco eco_fast trunks final,$(CLOCK_STAGE)),$(BUILD)/final/$(DESIGN)_final.spef)
CLOCK_CPUS ?= 6
CLOCK_SCRATCH := build/clock
CLOCK_LOG := $(BUILD)/$(CLOCK_STAGE)/clock_report.log

# The extracted parasitics come with the final database
CLOCK_INPUTS := $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb $(if $(CLOCK_SPEF),$(BUILD)/final/$(DESIGN).odb) scripts/clock_report.tcl
CLOCK_RUN = FLOW_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) FLOW_THREADS=2 \
  taskset -c $(CLOCK_CPUS) $(call layout_report,scripts/clock_report.tcl)

.PHONY: clock-report test-clock-report test-clock-skew

clock-report: $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_SCRATCH)
	@{ $(CLOCK_RUN); echo $$? > $(CLOCK_SCRATCH)/clock_report.status; } 2>&1 | tee $(CLOCK_LOG) | grep "^clock_report:"; \
	  exit $$(cat $(CLOCK_SCRATCH)/clock_report.status)

# Each fault that the test input plants must show as a failed line, and the run must fail
test-clock-report: $(CLOCK_INPUTS) tests/cases/clock_broken.tcl
	@mkdir -p $(CLOCK_SCRATCH)
	@echo "test: a register file clocked late and SLVT cells must fail the clock report"
	@CLOCK_BREAK=tests/cases/clock_broken.tcl CLOCK_REPORT=$(CLOCK_SCRATCH)/clock_broken.rpt $(CLOCK_RUN) \
	  > $(CLOCK_SCRATCH)/clock_broken.log 2>&1; status=$$?; \
	  echo "test: the clock report ended with status $$status"; \
	  grep -h "^clock_broken:\|^clock_report: FAIL\|^clock_report: [0-9]* failures" $(CLOCK_SCRATCH)/clock_broken.log; \
	  test $$status -ne 0 || exit 1; \
	  test $$(grep -c "^clock_broken:" $(CLOCK_SCRATCH)/clock_broken.log) -eq 2 || { echo "test: the test input did not apply"; exit 1; }; \
	  grep "^clock_broken:" $(CLOCK_SCRATCH)/clock_broken.log | while read -r _ kind item; do \
	    if grep -F "clock_report: $$kind $$item: " $(CLOCK_SCRATCH)/clock_broken.log | grep -q "FAIL$$"; then \
	      echo "test: $$kind $$item failed as it should"; \
	    else \
	      echo "test: $$kind $$item was not caught"; exit 1; \
	    fi; \
	  done
	@echo "test: the clock report failed as it should"

# Register-file clock figures at each corner, one session a corner: make macro-clock
MACRO_CLOCK_RUN = FLOW_STAGE=$(CLOCK_STAGE) MACRO_SPEF=$(CLOCK_SPEF) FLOW_THREADS=2 \
  taskset -c $(CLOCK_CPUS) $(call layout_report,scripts/macro_clock.tcl)

.PHONY: macro-clock
macro-clock: $(CLOCK_INPUTS) scripts/macro_clock.tcl
	@MACRO_CORNER=slow FLOW_LIBERTY="$(GRADED)" MACRO_REPORT=$(BUILD)/$(CLOCK_STAGE)/macro_clock_slow.rpt \
	  $(MACRO_CLOCK_RUN) > $(BUILD)/$(CLOCK_STAGE)/macro_clock_slow.log 2>&1 \
	  || { tail -5 $(BUILD)/$(CLOCK_STAGE)/macro_clock_slow.log; exit 1; }
	@grep -h "^macro_clock: slow" $(BUILD)/$(CLOCK_STAGE)/macro_clock_slow.log
	@MACRO_CORNER=fast FLOW_LIBERTY="$(GRADED_FAST)" MACRO_REPORT=$(BUILD)/$(CLOCK_STAGE)/macro_clock_fast.rpt \
	  $(MACRO_CLOCK_RUN) > $(BUILD)/$(CLOCK_STAGE)/macro_clock_fast.log 2>&1 \
	  || { tail -5 $(BUILD)/$(CLOCK_STAGE)/macro_clock_fast.log; exit 1; }
	@grep -h "^macro_clock: fast" $(BUILD)/$(CLOCK_STAGE)/macro_clock_fast.log

# Known-risk paths at the aged slow corner: make known-risks
.PHONY: known-risks
known-risks: $(CLOCK_INPUTS) scripts/known_risks.tcl
	@FLOW_STAGE=$(CLOCK_STAGE) RISK_SPEF=$(CLOCK_SPEF) RISK_REPORT=$(BUILD)/$(CLOCK_STAGE)/known_risks.rpt FLOW_THREADS=2 \
	  taskset -c $(CLOCK_CPUS) $(call layout_report,scripts/known_risks.tcl) > $(BUILD)/$(CLOCK_STAGE)/known_risks.log 2>&1 \
	  || { tail -5 $(BUILD)/$(CLOCK_STAGE)/known_risks.log; exit 1; }
	@grep -h "^known_risks: " $(BUILD)/$(CLOCK_STAGE)/known_risks.log | grep -v "reading\|wrote"

# The register skew limit must fail on the released 1.0 layout, whose register skew is 33.3 ps
test-clock-skew: $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_SCRATCH)
	@echo "test: the 30 ps register skew limit must fail on the 1.0 layout"
	@CLOCK_SKEW_LIMIT=30 CLOCK_REPORT=$(CLOCK_SCRATCH)/clock_skew.rpt $(CLOCK_RUN) > $(CLOCK_SCRATCH)/clock_skew.log 2>&1; status=$$?; \
	  grep -h "^clock_report: clock clk skew\|^clock_report: [0-9]* failures" $(CLOCK_SCRATCH)/clock_skew.log; \
	  test $$status -ne 0 || { echo "test: the clock report passed"; exit 1; }; \
	  grep -q "^clock_report: clock clk skew: .* FAIL$$" $(CLOCK_SCRATCH)/clock_skew.log || { echo "test: the skew line did not fail"; exit 1; }
	@echo "test: the skew limit failed as it should"

