# Aging, clock transition and clock trunk layer reports

REPORTS := aging transition clock_layers
REPORT_SPEF := $(FINAL)/$(DESIGN)_final.spef
REPORT_SCRATCH := build/reports
REPORT_INPUTS := $(FINAL)/$(DESIGN).odb $(KIT)/grade.log $(foreach mode,$(MODES),constraints/$(DESIGN)_$(mode).sdc) \
                 $(foreach report,$(REPORTS),scripts/report_$(report).tcl)

# One report in one mode: $(call report_run,REPORT,MODE)
report_run = FLOW_MODE=$(2) FLOW_SDC=constraints/$(DESIGN)_$(2).sdc REPORT_SPEF=$(REPORT_SPEF) REPORT_GRADE_LOG=$(KIT)/grade.log \
  $(PIN) $(call layout_report,scripts/report_$(1).tcl)

# Lines of a report log that carry a figure or a verdict
report_lines = grep -h "^$(1): " $(2) | grep -v "^$(1): \(reading\|applying\|measuring\|timing \|wrote\)"

.PHONY: reports test-reports

# Every report in every mode, each passing only on its own PASS line
reports: $(REPORT_INPUTS)
	@status=0; \
	for report in $(REPORTS); do \
	  for mode in $(MODES); do \
	    echo "reports: $$report, mode $$mode"; \
	    log=$(FINAL)/$${report}_$$mode.log; \
	    $(call report_run,$$report,$$mode) > $$log 2>&1; code=$$?; \
	    $(call report_lines,$$report,$$log); \
	    if [ $$code -ne 0 ] || ! grep -q "^$$report: PASS$$" $$log; then \
	      echo "reports: $$report, mode $$mode: FAIL (status $$code, $$log)"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "reports: PASS"; else echo "reports: FAIL"; fi; \
	exit $$status

# Each report on its bad input: REPORT:CASE, where the case names the failing lines that it plants
REPORT_CASES := aging:aging_loose transition:transition_weak clock_layers:clock_layers_rerouted

test-reports: $(REPORT_INPUTS) $(foreach case,$(REPORT_CASES),tests/cases/$(lastword $(subst :, ,$(case))).tcl)
	@mkdir -p $(REPORT_SCRATCH)
	@status=0; \
	for case in $(REPORT_CASES); do \
	  report=$${case%%:*}; name=$${case#*:}; log=$(REPORT_SCRATCH)/$$name.log; \
	  echo "test: the $$report report must fail on tests/cases/$$name.tcl"; \
	  REPORT_BREAK=tests/cases/$$name.tcl REPORT_FILE=$(REPORT_SCRATCH)/$$name.rpt \
	    $(call report_run,$$report,func) > $$log 2>&1; code=$$?; \
	  echo "test: the $$report report ended with status $$code"; \
	  grep -h "^$$name:\|^$$report: FAIL$$" $$log; \
	  if [ $$code -eq 0 ] || ! grep -q "^$$report: FAIL$$" $$log; then \
	    echo "test: the $$report report did not fail"; status=1; continue; \
	  fi; \
	  if ! grep -q "^$$name: " $$log; then echo "test: tests/cases/$$name.tcl did not apply"; status=1; continue; fi; \
	  grep "^$$name: " $$log > $$log.planted; \
	  while read -r _ kind item; do \
	    caught=$$(grep "^$$report: $$kind " $$log | grep -F -- "$$item" | grep "FAIL$$" | head -1); \
	    if [ -n "$$caught" ]; then echo "test: caught $$caught"; \
	    else echo "test: $$report $$kind $$item was not caught"; status=1; fi; \
	  done < $$log.planted; \
	done; \
	if [ $$status -eq 0 ]; then echo "test: every report failed as it should"; fi; \
	exit $$status
