# Release 1.2: the 1.1 function laid out again for power and area

LP_BUILD ?= build/$(DESIGN)_lp
LP_SRC ?= $(ECO_SRC)
LP_SETTINGS ?= flow/recovery.tcl
LP_PINS := $(LP_BUILD)/pins/$(DESIGN)_pins.def
LP_CLOCK_GATE ?= ICGx1_ASAP7_75t_R
LP_CLOCK_TRIM ?= flow/clock_trim.tcl
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) KIT=$(KIT) RTL="$(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))" \
  FLOW_RECOVERY=$(LP_SETTINGS) FLOW_PINS=$(LP_PINS) FLOW_CLOCK_TRIM=$(LP_CLOCK_TRIM) SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) CPUS=$(CPUS) \
  CLOCK_SCRATCH=$(LP_BUILD)/clock REPORT_SCRATCH=$(LP_BUILD)/reports_scratch

.PHONY: lp lp-checks lp-picture lp-shift-power test-abstract

# The signal pins of release 1.1, whose abstract the chip uses
$(LP_PINS): $(ECO_BUILD)/final/$(DESIGN)_final.def scripts/def_pins.py
	@mkdir -p $(@D)
	@python3 scripts/def_pins.py $< $@

# The layout, its stream, timing in both modes and the views, after release 1.1 whose pins it keeps
lp: eco
	@$(MAKE) --no-print-directory $(LP_PINS)
	@echo "lp: release 1.2 from the 1.1 sources"
	@$(LP_MAKE) route views

# The project's own checks on 1.2: its views again on sign-off's parasitics with the model check,
# scan flush and four-state reset run on its netlist and RTL, the clock report with the register skew
# limit, the three target reports, the register-file clocks, the known risks, the baseline table with
# the hold-buffer limit, and its abstract against that of 1.1
LP_CHECK_MAKE = $(LP_MAKE) SIM_BUILD=$(LP_BUILD)/scansim SIM_NETLIST=$(LP_BUILD)/final/$(DESIGN)_final.v \
  SIM_RTL="$(patsubst rtl/%,$(LP_SRC)/rtl/%,$(filter-out rtl/macros/%,$(SIM_RTL))) $(filter rtl/macros/%,$(SIM_RTL))" \
  CLOCK_SKEW_LIMIT=30

lp-checks:
	@status=0; \
	for check in views check-models scan-sim reset-sim clock-report reports macro-clock known-risks; do \
	  echo "lp-checks: $$check"; $(LP_CHECK_MAKE) $$check || status=1; \
	done; \
	echo "lp-checks: baseline table and hold buffers"; \
	$(MAKE) --no-print-directory baseline BASELINE_DB=$(LP_BUILD)/final/$(DESIGN).odb BASELINE_POWER=build/signoff/$(notdir $(LP_BUILD)) \
	  BASELINE_OUT=$(LP_BUILD)/baseline BASELINE_HOLD_LIMIT=3000 || status=1; \
	echo "lp-checks: abstract against release 1.1"; \
	python3 scripts/compare_abstract.py $(ECO_BUILD)/views/$(DESIGN).lef $(LP_BUILD)/views/$(DESIGN).lef || status=1; \
	exit $$status

# The abstract comparison must fail on a copy of the 1.1 abstract with one pin moved by a site
test-abstract: tests/cases/abstract_pin_moved.py
	@mkdir -p build/test
	@echo "test: an abstract with one pin moved must fail the comparison with release 1.1"
	@python3 tests/cases/abstract_pin_moved.py $(ECO_BUILD)/views/$(DESIGN).lef build/test/abstract_pin_moved.lef "csr_haddr[0]"
	@if python3 scripts/compare_abstract.py $(ECO_BUILD)/views/$(DESIGN).lef build/test/abstract_pin_moved.lef \
	  > build/test/abstract_pin_moved.log; then cat build/test/abstract_pin_moved.log; echo "test: the moved pin passed"; exit 1; fi
	@grep "FAIL pin csr_haddr\[0\] differs" build/test/abstract_pin_moved.log
	@echo "test: the comparison failed as it should"

# Layout picture of 1.2 for the README: make lp-picture PICTURE_RUN=r30-lp-signoff
# and of 1.3 with make fix-picture PICTURE_RUN=r38-fix, named after the build
LP_PICTURE ?= doc/figures/$(DESIGN)_$(patsubst $(DESIGN)_%,%,$(notdir $(LP_BUILD)))_routed.png
lp-picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(LP_BUILD)/final/$(DESIGN)_final.def $(LP_PICTURE) "$(PICTURE_RUN)"

# Any target of the 1.2 build, such as lp-clock-report or lp-reports
lp-%:
	@$(LP_MAKE) $*

# Shift power at the typical corner, every input and register output toggling on half the clocks
TT_LIBS := $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib.gz)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(MACRO_LIBS)
lp-shift-power:
	@FLOW_BUILD=$(LP_BUILD) FLOW_LIBERTY="$(TT_LIBS)" FLOW_MODE=shift FLOW_SDC=constraints/$(DESIGN)_shift.sdc \
	  FLOW_RECOVERY=$(LP_SETTINGS) POWER_SPEF=$(LP_BUILD)/final/$(DESIGN)_final.spef POWER_ACTIVITY=0.5 \
	  $(PIN) $(call layout_report,scripts/power_modes.tcl) | grep "^power_modes:\|^Sequential\|^Combinational\|^Clock\|^Macro\|^Total"
