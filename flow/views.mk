# Hand-off views

VIEWS := $(BUILD)/views
VIEWS_SCRATCH := build/views/$(notdir $(BUILD))
VIEWS_FROM ?= $(BUILD)/final/$(DESIGN).odb
# Sign-off's extraction of the same layout, whose run takes the build folder's name
VIEWS_PARASITICS ?= build/signoff/$(notdir $(BUILD))/parasitics
VIEW_NAMES := lef slow fast netlist spef sdc sdc_shift

.PHONY: views test-views check-models test-models

# Files of each view
lef_VIEW := $(VIEWS)/$(DESIGN).lef
slow_VIEW := $(VIEWS)/$(DESIGN)_slow.lib
fast_VIEW := $(VIEWS)/$(DESIGN)_fast.lib
netlist_VIEW := $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_logic.v
spef_VIEW := $(VIEWS)/$(DESIGN).spef
sdc_VIEW := $(VIEWS)/$(DESIGN).sdc
sdc_shift_VIEW := $(VIEWS)/$(DESIGN)_shift.sdc

# Inputs of each view
# A timing model, and the constraints at the slow corner, take the corner's parasitics from sign-off
# where it has run on the layout, and extract them otherwise. The extraction differs from sign-off's,
# and models written on it read 5 to 7 ps more hold at an input than sign-off, so build the views again
# after sign-off.
VIEW_COMMON := $(VIEWS_FROM) flow/views.tcl flow/config.tcl flow/kit.tcl
slow_SPEF := $(wildcard $(VIEWS_PARASITICS)/SS.spef)
fast_SPEF := $(wildcard $(VIEWS_PARASITICS)/FF.spef)
sdc_SPEF := $(slow_SPEF)
sdc_shift_SPEF := $(slow_SPEF)
lef_VIEW_INPUTS := $(VIEW_COMMON)
slow_VIEW_INPUTS := $(VIEW_COMMON) $(FLOW_SDC) $(KIT)/graded.sha $(slow_SPEF)
fast_VIEW_INPUTS := $(VIEW_COMMON) $(FLOW_SDC) $(KIT)/graded.sha $(fast_SPEF)
netlist_VIEW_INPUTS := $(VIEW_COMMON)
spef_VIEW_INPUTS := $(VIEW_COMMON)
sdc_VIEW_INPUTS := $(VIEW_COMMON) $(FLOW_SDC) $(KIT)/graded.sha $(sdc_SPEF)
sdc_shift_VIEW_INPUTS := $(VIEW_COMMON) $(FLOW_SHIFT_SDC) $(KIT)/graded.sha $(sdc_shift_SPEF)

# Tool call of each view
# Views that extract parasitics run without the stop on dropped or guessed values. Extraction guesses
# the resistance of M8, M9 and the layers above, which carry no signal, and a timing model leaves out
# the exceptions between the two clocks, which bound paths inside the block and no arc at its ports.
lef_VIEW_RUN := layout
slow_VIEW_RUN := layout_report
fast_VIEW_RUN := layout_report
netlist_VIEW_RUN := layout
spef_VIEW_RUN := layout_report
sdc_VIEW_RUN := layout_report
sdc_shift_VIEW_RUN := layout_report

VIEW_ENV = FLOW_VIEW_SOURCE=$(VIEWS_FROM) FLOW_VIEW_FOLDER=$(VIEWS) FLOW_VIEW_SCRATCH=$(VIEWS_SCRATCH)

define view
$(VIEWS_SCRATCH)/$(1).sha: $$($(1)_VIEW_INPUTS) FORCE
	$$(call sum_of,$$($(1)_VIEW_INPUTS))

$$($(1)_VIEW) &: $(VIEWS_SCRATCH)/$(1).sha
	@echo "views: $(1)"
	@FLOW_VIEW=$(1) FLOW_VIEW_SPEF="$$($(1)_SPEF)" $$(VIEW_ENV) \
	  $$(PIN) $$(call $$($(1)_VIEW_RUN),flow/views.tcl,$(VIEWS_SCRATCH)/$(1).json) > $(VIEWS_SCRATCH)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_SCRATCH)/$(1).log; exit 1; }
	@grep -h "^views:" $(VIEWS_SCRATCH)/$(1).log
endef
$(foreach name,$(VIEW_NAMES),$(eval $(call view,$(name))))

# Every view, then read back: the abstract's keep-out and pins, and each model's clock-to-output
views: $(foreach name,$(VIEW_NAMES),$($(name)_VIEW))
	@FLOW_VIEW=check $(VIEW_ENV) $(PIN) $(call layout_report,flow/views.tcl) > $(VIEWS_SCRATCH)/check.log 2>&1; \
	  status=$$?; grep -h "^views:" $(VIEWS_SCRATCH)/check.log; exit $$status

# The check must fail on an abstract that blocks the keep-out, on a fast model with the slow timing and
# on constraints that source the sign-off budget script
BROKEN_VIEWS := $(VIEWS_SCRATCH)/broken
test-views: $(lef_VIEW) $(slow_VIEW) $(sdc_VIEW)
	@echo "test: a blocked keep-out, a fast model with the slow corner's timing and constraints that source a file must fail the views check"
	@mkdir -p $(BROKEN_VIEWS)
	@cp $(VIEWS_SCRATCH)/$(DESIGN).whole.lef $(BROKEN_VIEWS)/$(DESIGN).lef
	@cp $(slow_VIEW) $(BROKEN_VIEWS)/
	@sed '1,5s/library ($(DESIGN)_slow)/library ($(DESIGN)_fast)/' $(slow_VIEW) > $(BROKEN_VIEWS)/$(DESIGN)_fast.lib
	@sed '/^current_design/a source /opt/signoff/sdc.tcl' $(sdc_VIEW) > $(BROKEN_VIEWS)/$(DESIGN).sdc
	@cp $(sdc_VIEW) $(BROKEN_VIEWS)/$(DESIGN)_shift.sdc
	@FLOW_VIEW=check $(VIEW_ENV) FLOW_VIEW_FOLDER=$(BROKEN_VIEWS) $(PIN) $(call layout_report,flow/views.tcl) \
	  > $(BROKEN_VIEWS)/check.log 2>&1; status=$$?; \
	  grep -h "FAIL" $(BROKEN_VIEWS)/check.log; echo "test: the views check ended with status $$status"; \
	  test $$status -ne 0 && grep -q "FAIL the abstract blocks the keep-out" $(BROKEN_VIEWS)/check.log \
	  && grep -q "FAIL .*fast model's clock-to-output" $(BROKEN_VIEWS)/check.log \
	  && grep -q "FAIL the SDC view sources or reads a file" $(BROKEN_VIEWS)/check.log

# Each timing model against the block at its ports, both on sign-off's parasitics at the model's corner
MODEL_CORNERS := slow fast
MODEL_SPEF_slow := $(VIEWS_PARASITICS)/SS.spef
MODEL_SPEF_fast := $(VIEWS_PARASITICS)/FF.spef
MODEL_STEPS := budgets reference models

# One step of the model check: $(call model_step,STEP,CORNER,LOG)
model_step = FLOW_VIEW=$(1) FLOW_VIEW_CORNER=$(2) FLOW_VIEW_SPEF=$(MODEL_SPEF_$(2)) $(VIEW_ENV) \
  $(PIN) $(call layout_report,flow/views.tcl) > $(3) 2>&1

check-models: $(slow_VIEW) $(fast_VIEW)
	@mkdir -p $(VIEWS_SCRATCH)
	@status=0; \
	$(foreach corner,$(MODEL_CORNERS), \
	for step in $(MODEL_STEPS); do \
	  echo "views: $(corner) model, $$step"; \
	  log=$(VIEWS_SCRATCH)/$${step}_$(corner).log; \
	  $(call model_step,$$step,$(corner),$$log); code=$$?; \
	  grep -h "^views:" $$log; \
	  if [ $$code -ne 0 ]; then echo "views: $(corner) model: FAIL in $$step (status $$code, $$log)"; status=1; break; fi; \
	done;) \
	if [ $$status -eq 0 ]; then echo "views: models PASS"; else echo "views: models FAIL"; fi; \
	exit $$status

# The model check must fail on a fast model whose hold checks read 5 ps short, and on one with an input
# pin of four times its capacitance
BROKEN_MODELS := $(VIEWS_SCRATCH)/broken
test-models: $(fast_VIEW)
	@mkdir -p $(BROKEN_MODELS)
	@echo "test: a fast model with hold checks 5 ps short must fail the model check"
	@$(call model_step,budgets,fast,$(BROKEN_MODELS)/budgets.log) || { tail -20 $(BROKEN_MODELS)/budgets.log; exit 1; }
	@$(call model_step,reference,fast,$(BROKEN_MODELS)/reference.log) || { tail -20 $(BROKEN_MODELS)/reference.log; exit 1; }
	@FLOW_VIEW_BREAK=tests/cases/models_hold_short.tcl $(call model_step,models,fast,$(BROKEN_MODELS)/models.log); status=$$?; \
	  grep -h "^models_hold_short:\|^views: fast model, " $(BROKEN_MODELS)/models.log; \
	  echo "test: the model check ended with status $$status"; \
	  test $$status -ne 0 && grep -q "^models_hold_short: " $(BROKEN_MODELS)/models.log \
	  && grep -q "^views: fast model, hold at the inputs: .* FAIL$$" $(BROKEN_MODELS)/models.log
	@echo "test: a fast model with four times the capacitance at seq_kill_valid must fail the model check"
	@FLOW_VIEW_BREAK=tests/cases/models_pin_cap.tcl $(call model_step,models,fast,$(BROKEN_MODELS)/models_pin_cap.log); status=$$?; \
	  grep -h "^models_pin_cap:\|^views: fast model, " $(BROKEN_MODELS)/models_pin_cap.log; \
	  echo "test: the model check ended with status $$status"; \
	  test $$status -ne 0 && grep -q "^models_pin_cap: " $(BROKEN_MODELS)/models_pin_cap.log \
	  && grep -q "^views: fast model, inputs: .* FAIL$$" $(BROKEN_MODELS)/models_pin_cap.log
