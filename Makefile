# Vicosa-VMU build

DESIGN := vmu
BUILD := build/$(DESIGN)

# Machine share: eight threads on pinned cores
CPUS ?= 0-7
THREADS := 8
PIN := taskset -c $(CPUS)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

include tools/tools.mk
include scripts/checks.mk
include scripts/clock.mk
-include model/model.mk
-include tb/bench.mk
-include eco/bench.mk
include tb/port_cases.mk
include tb/cases.mk
include tb/reissue_cases.mk
include tb/flush_cases.mk

.PHONY: all synth floorplan place timing cts route gds signoff signoff-base picture ci ci-signoff ci-flow equiv early check-floorplan \
        test-checks test-eco test-eco-router clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: place cts

# RTL as the design description lists it, the register files' models aside
RTL := $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Rewrite a sum file only when its content changes, so that a stage is redone only then
define sum_of
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit at the automotive grade: slow corner, three thresholds, LVT flip-flops and clock gates
VTS := L R SL
KIT_LIBS := $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz))) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
KIT := $(BUILD)/kit
GRADED := $(foreach lib,$(KIT_LIBS) $(MACRO_LIBS),$(KIT)/$(basename $(notdir $(lib:.gz=))).lib)
GRADED_FAST = $(foreach lib,$(FAST_LIBS) $(MACRO_LIBS),$(KIT)/fast/$(basename $(notdir $(lib:.gz=))).lib)
FAST_LIBS := $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*.lib.gz))))) \
             $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeregfile_32x46.lef

$(KIT)/grade.log: scripts/apply_grade.tcl flow/grade.tcl
	@echo "grade: applying the automotive grade to $(words $(KIT_LIBS) $(MACRO_LIBS) $(FAST_LIBS) $(MACRO_LIBS)) libraries"
	@mkdir -p $(KIT)
	@tclsh scripts/apply_grade.tcl flow/grade.tcl $(KIT) slow $(KIT_LIBS) $(MACRO_LIBS) fast $(FAST_LIBS) $(MACRO_LIBS) > $@

$(KIT)/graded.sha: $(KIT)/grade.log FORCE
	$(call sum_of,$(GRADED) $(GRADED_FAST))

# Synthesis
SYNTH := $(BUILD)/synth
NETLIST := $(SYNTH)/$(DESIGN)_synth.v

SYNTH_INPUTS := $(RTL) tools/synth.tcl flow/kit.tcl constraints/$(DESIGN)_func.sdc $(KIT)/graded.sha $(SYNTH)/options.txt

# Clock gates that synthesis infers from register enables: the gate cell, and the fewest registers
# behind one gate; none by default
SYNTH_CLOCK_GATE ?=
SYNTH_CLOCK_GATE_BITS ?= 8

# Write the options to a file whose content joins the inputs, so that a change of option resynthesises
$(SYNTH)/options.txt: FORCE
	@mkdir -p $(@D)
	@echo "clock_gate=$(SYNTH_CLOCK_GATE) clock_gate_bits=$(SYNTH_CLOCK_GATE_BITS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call sum_of,$(SYNTH_INPUTS))

$(NETLIST): $(SYNTH)/inputs.sha
	@echo "synth: $(words $(RTL)) sources"
	@SYNTH_OUT=$(SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY="$(GRADED)" SYNTH_LEF="$(LEFS)" \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" SYNTH_CLOCK_GATE_BITS="$(SYNTH_CLOCK_GATE_BITS)" \
	SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_SOURCES="$(RTL)" SYNTH_SDC=constraints/$(DESIGN)_func.sdc \
	  $(PIN) $(SYNTHESIZE) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep -h "cells\|worst slack" $(SYNTH)/results.rpt

synth: $(NETLIST)

# Layout stages, each from the database of the one before
export FLOW_BUILD := $(BUILD)
export FLOW_NETLIST := $(NETLIST)
export FLOW_LIBERTY := $(GRADED)
export FLOW_FAST_LIBERTY := $(GRADED_FAST)
export FLOW_SDC := constraints/$(DESIGN)_func.sdc
export FLOW_SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
export FLOW_THREADS := $(THREADS)
export PLATFORM_DIR

FLOW_COMMON := flow/setup.tcl flow/config.tcl flow/kit.tcl constraints/$(DESIGN)_func.sdc $(KIT)/graded.sha
# A release's own settings over the common ones
ifdef FLOW_RECOVERY
export FLOW_RECOVERY
# A later release's settings source those of 1.2
FLOW_COMMON += $(sort $(FLOW_RECOVERY) flow/recovery.tcl)
endif
# The signal pins of a released layout, for a release that keeps its abstract
ifdef FLOW_PINS
export FLOW_PINS
endif
floorplan_INPUTS := $(NETLIST) flow/floorplan.tcl $(FLOW_PINS)
pdn_INPUTS := $(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl
scan_INPUTS := $(BUILD)/pdn/$(DESIGN).odb flow/scan.tcl
global_INPUTS := $(BUILD)/scan/$(DESIGN).odb flow/global.tcl flow/stitch.tcl flow/chains.tcl
place_INPUTS := $(BUILD)/global/$(DESIGN).odb flow/place.tcl
cts_INPUTS := $(BUILD)/place/$(DESIGN).odb flow/cts.tcl flow/regfile_branches.tcl flow/restitch.tcl flow/chains.tcl
hold_INPUTS := $(BUILD)/cts/$(DESIGN).odb flow/hold.tcl constraints/$(DESIGN)_shift.sdc
route_INPUTS := $(BUILD)/hold/$(DESIGN).odb flow/route.tcl
# A functional ECO build routes its patch on the released database instead
ifdef ECO_START
route_INPUTS := $(ECO_START) $(BUILD)/patch/equivalent flow/reroute.tcl flow/eco_apply.tcl
route_SCRIPT := flow/reroute.tcl
endif
eco_INPUTS := $(BUILD)/route/$(DESIGN).odb flow/eco.tcl
# A release that trims the clock leaves ahead of the post-route repair names the script
ifdef FLOW_CLOCK_TRIM
export FLOW_CLOCK_TRIM
eco_INPUTS += $(FLOW_CLOCK_TRIM)
endif
eco_RUN := layout_extracted
# A release that names FLOW_FAST_ALONE repairs hold once more with the fast corner timed alone, as
# sign-off times it, on the database of the post-route repair; the final stage then reads that one
ifdef FLOW_FAST_ALONE
eco_fast_INPUTS := $(BUILD)/eco/$(DESIGN).odb flow/eco.tcl
eco_fast_SCRIPT := flow/eco.tcl
eco_fast_RUN := layout_fast_alone
ECO_LAST := eco_fast
else
ECO_LAST := eco
endif
layout_fast_alone = env ECO_CORNERS=fast ECO_FROM=eco ECO_TO=eco_fast $(call layout_extracted,$(1),$(2))
# A release that names FLOW_TRUNKS routes any clock trunk that leaves M6 and M7 beyond pin access
# again, ahead of every other net, on the database of the last repair; the final stage then reads that one
ifdef FLOW_TRUNKS
export FLOW_TRUNKS
TRUNKS_FROM := $(ECO_LAST)
trunks_INPUTS := $(BUILD)/$(TRUNKS_FROM)/$(DESIGN).odb flow/trunks.tcl
trunks_RUN := layout_trunks
ECO_LAST := trunks
endif
layout_trunks = env TRUNKS_FROM=$(TRUNKS_FROM) TRUNKS_TO=trunks $(call layout,$(1),$(2))
export FLOW_ECO_STAGE := $(ECO_LAST)
final_INPUTS := $(BUILD)/$(ECO_LAST)/$(DESIGN).odb flow/final.tcl

define stage
$(BUILD)/$(1)/inputs.sha: $$($(1)_INPUTS) $(FLOW_COMMON) FORCE
	$$(call sum_of,$$($(1)_INPUTS) $(FLOW_COMMON))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	@echo "layout: $(1)"
	@$$(PIN) $$(call $$(or $$($(1)_RUN),layout),$$(or $$($(1)_SCRIPT),flow/$(1).tcl),$(BUILD)/$(1)/run.json) > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^stitch:\|^place:\|^cts:\|^route:\|^reroute:\|^eco:\|^trunks:" $(BUILD)/$(1)/$(1).log | cut -c 1-300 || true
endef
$(foreach name,floorplan pdn scan global place cts hold route eco eco_fast trunks final,$(eval $(call stage,$(name))))

floorplan: $(BUILD)/pdn/$(DESIGN).odb

# Timing of a stage in each mode: setup at the slow corner, and hold at the fast one from the tree on
MODES := func shift
$(BUILD)/%/timing_func.rpt $(BUILD)/%/timing_shift.rpt: $(BUILD)/%/$(DESIGN).odb flow/timing.tcl $(foreach mode,$(MODES),constraints/$(DESIGN)_$(mode).sdc)
	@for mode in $(MODES); do \
	  FLOW_STAGE=$* FLOW_MODE=$$mode FLOW_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    $(PIN) $(call layout_report,flow/timing.tcl) > $(BUILD)/$*/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/timing_$$mode.log; exit 1; }; \
	  grep -h "^timing:" $(BUILD)/$*/timing_$$mode.log; \
	done

timing: $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).rpt)

# Routing demand by layer on the placed design
$(BUILD)/place/congestion.rpt: $(BUILD)/place/$(DESIGN).odb flow/congestion.tcl
	@$(PIN) $(call layout_report,flow/congestion.tcl) > $(BUILD)/place/congestion.log 2>&1 \
	  || { tail -20 $(BUILD)/place/congestion.log; exit 1; }
	@grep -h "^congestion:" $(BUILD)/place/congestion.log

place: timing $(BUILD)/place/congestion.rpt

cts: $(foreach mode,$(MODES),$(BUILD)/hold/timing_$(mode).rpt)

# Layout stream: the routed DEF with each cell's layout from the kit
FINAL := $(BUILD)/final
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FINAL)/$(DESIGN)_final.gds: $(FINAL)/$(DESIGN).odb scripts/gds_merge.py
	@echo "gds: merging the cell layouts"
	@$${PYTHON_EXE:-python3} scripts/gds_merge.py $(FINAL)/$(DESIGN)_final.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt 'fake.*' \
	  $(LEFS) -- $(CELL_GDS) > $(FINAL)/gds_merge.log 2>&1 || { tail -5 $(FINAL)/gds_merge.log; exit 1; }
	@grep -h "^gds_merge: wrote" $(FINAL)/gds_merge.log

gds: $(FINAL)/$(DESIGN)_final.gds

# Routed design with its timing in both modes
route: gds $(foreach mode,$(MODES),$(FINAL)/timing_$(mode).rpt)

# Floorplan and scan targets, on the placed design or on another stage's: make check-floorplan CHECK_STAGE=global
CHECK_STAGE ?= place
check-floorplan: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	@FLOW_STAGE=$(CHECK_STAGE) $(PIN) $(call layout_check,scripts/check_floorplan.tcl,$(BUILD)/$(CHECK_STAGE)/check.json) \
	  > $(BUILD)/$(CHECK_STAGE)/check_floorplan.log 2>&1; status=$$?; \
	  grep -h "^check_floorplan:" $(BUILD)/$(CHECK_STAGE)/check_floorplan.log; exit $$status

# Pre-routing sign-off checks on a placed DEF: make early EARLY_STAGE=global
EARLY_STAGE ?= place
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
EARLY_DEFINES ?=
early: $(BUILD)/$(EARLY_STAGE)/$(DESIGN).odb
	$(PIN) signoff run $(SIGNOFF_CONFIG) $(EARLY_DEFINES) --early $(BUILD)/$(EARLY_STAGE)/$(DESIGN).def

# Equivalence of the last netlist of the flow through global placement with the RTL
equiv: $(BUILD)/global/$(DESIGN).odb
	@EQUIV_LIBERTY="$(GRADED)" EQUIV_SOURCES="$(RTL)" EQUIV_HINTS=$(SYNTH)/stages \
	  $(PIN) $(call equiv,$(BUILD)/global/$(DESIGN).v,$(BUILD)/equiv)

# Flow through global placement, with its checks in both modes
ci-flow: $(BUILD)/global/$(DESIGN).odb
	@for mode in $(MODES); do \
	  FLOW_STAGE=global FLOW_MODE=$$mode FLOW_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    $(PIN) $(call layout_check,flow/checks.tcl,$(BUILD)/global/checks_$$mode.json) > $(BUILD)/global/checks_$$mode.log 2>&1; \
	  status=$$?; grep -h "^check" $(BUILD)/global/checks_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Each project check seen to fail on a bad input
CHECK_TEST = FLOW_STAGE=$(CHECK_STAGE) FLOW_MODE=func CHECK_BREAK=tests/cases/$(1).tcl \
  $(PIN) $(call layout_check,$(2),$(BUILD)/test/$(1).json) > $(BUILD)/test/$(1).log 2>&1

test-checks: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	@mkdir -p $(BUILD)/test
	@echo "test: a grade that would loosen the kit must be refused"
	@! tclsh scripts/apply_grade.tcl tests/cases/grade_loose.tcl $(BUILD)/test/kit $(LIB_DIR)/fakeregfile_64x64.lib
	@echo "test: a floorplan off its targets must fail the floorplan check"
	@! $(call CHECK_TEST,floorplan_broken,scripts/check_floorplan.tcl)
	@grep -h "FAIL" $(BUILD)/test/floorplan_broken.log
	@echo "test: an unbudgeted port, an overlapping macro and a floating supply pin must fail the flow checks"
	@$(call CHECK_TEST,flow_broken,flow/checks.tcl); status=$$?; \
	  grep -h "FAIL" $(BUILD)/test/flow_broken.log; echo "test: the flow checks ended with status $$status"; test $$status -ne 0
	@echo "test: a constraint that names nothing must stop the flow checks"
	@! $(call CHECK_TEST,flow_unmatched,flow/checks.tcl)
	@echo "test: every check failed as it should"

# The post-route repair seen to work on a copy of the routed layout with weak drivers and tighter margins
ECO_TEST := $(BUILD)/test/eco
test-eco: $(BUILD)/route/$(DESIGN).odb
	@mkdir -p $(ECO_TEST)/route
	@ln -sf $(abspath $(BUILD)/route/$(DESIGN).odb) $(ECO_TEST)/route/$(DESIGN).odb
	@echo "test: slew, setup and hold misses on the routed layout must be repaired, legalised and rerouted"
	@FLOW_BUILD=$(ECO_TEST) ECO_BREAK=tests/cases/eco_broken.tcl \
	  $(PIN) $(call layout_extracted,flow/eco.tcl,$(ECO_TEST)/run.json) > $(ECO_TEST)/eco.log 2>&1 \
	  || { tail -20 $(ECO_TEST)/eco.log; exit 1; }
	@grep -h "^eco_broken:\|^eco:" $(ECO_TEST)/eco.log
	@grep -q "^eco: [0-9]* nets rerouted" $(ECO_TEST)/eco.log || { echo "test: the repair changed nothing"; exit 1; }
	@echo "test: the post-route repair ran its whole path"

# The post-route repair's path for a router that stops, seen on a copy with slew, setup and hold
# misses whose router stops on its first call: every data net is routed again, no router marker is
# left, and a second round repairs what the new wires missed. With a router that stops twice, the
# stage must fail.
ECO_ROUTER_TEST := $(BUILD)/test/eco_router
test-eco-router: $(BUILD)/route/$(DESIGN).odb
	@for stops in 1 2; do \
	  mkdir -p $(ECO_ROUTER_TEST)/$$stops/route; \
	  ln -sf $(abspath $(BUILD)/route/$(DESIGN).odb) $(ECO_ROUTER_TEST)/$$stops/route/$(DESIGN).odb; \
	done
	@echo "test: a router that stops once in the post-route repair must lead to every data net routed again"
	@FLOW_BUILD=$(ECO_ROUTER_TEST)/1 ECO_BREAK=tests/cases/eco_router_stops.tcl ECO_ROUTER_STOPS=1 \
	  $(PIN) $(call layout_extracted,flow/eco.tcl,$(ECO_ROUTER_TEST)/1/run.json) > $(ECO_ROUTER_TEST)/1/eco.log 2>&1 \
	  || { tail -20 $(ECO_ROUTER_TEST)/1/eco.log; echo "test: the stage failed on a router that stopped once"; exit 1; }
	@grep -h "^eco_router_stops:\|^eco:" $(ECO_ROUTER_TEST)/1/eco.log | grep -v ": before: "
	@grep -q "^eco: the router stopped" $(ECO_ROUTER_TEST)/1/eco.log \
	  || { echo "test: the repair did not take its path for a router that stops"; exit 1; }
	@grep -q "^eco: every data net was routed again and misses remain, so round 2 repairs them" $(ECO_ROUTER_TEST)/1/eco.log \
	  || { echo "test: no second round followed the routing of every data net"; exit 1; }
	@if grep "^eco: [0-9]* markers left" $(ECO_ROUTER_TEST)/1/eco.log | grep -qv "^eco: 0 markers"; then \
	  echo "test: a round left router markers"; exit 1; fi
	@echo "test: a router that stops twice must fail the stage"
	@if FLOW_BUILD=$(ECO_ROUTER_TEST)/2 ECO_BREAK=tests/cases/eco_router_stops.tcl ECO_ROUTER_STOPS=2 \
	  $(PIN) $(call layout_extracted,flow/eco.tcl,$(ECO_ROUTER_TEST)/2/run.json) > $(ECO_ROUTER_TEST)/2/eco.log 2>&1; then \
	  echo "test: the stage passed on a router that stopped twice"; exit 1; fi
	@grep -h "^eco_router_stops:\|^eco: the router" $(ECO_ROUTER_TEST)/2/eco.log
	@echo "test: the post-route repair routed every data net again after one stop and repaired again, and failed on two stops"

# Sign-off of the routed design: the sign-off command, then the project's own checks
# Four jobs keep a whole run of this size within the machine's memory.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares a run with.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
# The views are written again on sign-off's parasitics once it has run, and the timing models checked.
# make signoff signs off the newest release, 1.5, on its own configuration.
signoff: flush
	@status=0; \
	$(PIN) signoff run signoff/$(DESIGN)_flush.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory flush-checks CPUS=$(CPUS) || status=1; \
	exit $$status

signoff-base: route views
	@status=0; \
	$(PIN) signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in views check-models scan-sim reset-sim clock-report reports macro-clock known-risks; do \
	  echo "signoff: $$check"; $(MAKE) --no-print-directory $$check CPUS=$(CPUS) || status=1; \
	done; \
	exit $$status

# Continuous integration
ci-signoff:
	$(PIN) signoff run signoff/$(DESIGN).toml --only lock,design,bench

# Layout picture for the README, registers coloured by unit, fill left out: make picture PICTURE_RUN=r13-signoff
PICTURE_RUN ?=
picture: $(FINAL)/$(DESIGN).odb
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FINAL)/$(DESIGN)_final.def doc/figures/$(DESIGN)_routed.png $(PICTURE_RUN)

# The test command: every step with its verdict, misses listed in signoff/pending aside
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

# Hand-off views and target reports, after the kit, stage and mode variables that their rules name
include flow/views.mk
include scripts/reports.mk
include eco/layout.mk
include flow/recovery.mk
include eco/fix.mk
include eco/drain.mk
include eco/flush.mk
include scripts/baseline.mk
