# Release 1.1: functional ECO on the released layout

ECO_BUILD := build/$(DESIGN)_eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_PREFIX := eco11

.PHONY: eco eco-patch eco-picture eco-checks signoff-eco test-eco-patch test-eco-patch-inner

ifndef ECO_START

# The ECO build: the changed RTL synthesised, its cones carried into the released database, then
# the post-route repair, the final database, the layout stream, the views and the target reports
ECO_SYNTH_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) KIT=$(KIT) RTL="$(ECO_SYNTH_RTL)" \
  ECO_START=$(FINAL)/$(DESIGN).odb CPUS=$(CPUS) \
  CLOCK_SCRATCH=$(ECO_BUILD)/clock REPORT_SCRATCH=$(ECO_BUILD)/reports_scratch

eco: $(FINAL)/$(DESIGN).odb eco-sources
	@echo "eco: release 1.1 from the released database $(FINAL)/$(DESIGN).odb"
	@$(ECO_MAKE) route views

eco-patch: $(FINAL)/$(DESIGN).odb eco-sources
	@$(ECO_MAKE) $(ECO_BUILD)/patch/equivalent

# The patch's comparison must fail on a patched netlist with one input of a carried cell moved
test-eco-patch: eco-patch
	@$(ECO_MAKE) test-eco-patch-inner

# Layout picture of the ECO'd design with its cells marked: make eco-picture PICTURE_RUN=r18-eco-signoff
eco-picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(ECO_BUILD)/final/$(DESIGN)_final.def \
	  doc/figures/$(DESIGN)_routed.png "$(PICTURE_RUN)" $(ECO_PREFIX)_

# The project's own checks on the ECO'd design: its views again on sign-off's parasitics with the model
# check, scan flush and four-state reset run on its netlist and RTL, clock report, the three target
# reports, the register-file clocks and the known risks
ECO_CHECK_MAKE = $(ECO_MAKE) SIM_BUILD=$(ECO_BUILD)/scansim SIM_NETLIST=$(ECO_BUILD)/final/$(DESIGN)_final.v \
  SIM_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/macros/%,$(SIM_RTL))) $(filter rtl/macros/%,$(SIM_RTL))"

eco-checks: eco
	@status=0; \
	for check in views check-models scan-sim reset-sim clock-report reports macro-clock known-risks; do \
	  echo "eco-checks: $$check"; $(ECO_CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status

# Sign-off of the ECO'd design on its own configuration, then the own checks
signoff-eco: eco views
	@status=0; \
	$(PIN) signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks CPUS=$(CPUS) || status=1; \
	exit $$status

else

# The patch: each round adds the first point at which the patched netlist differs from the
# synthesised one, carries the cones of every point found so far, and checks again
export ECO_START
export ECO_PATCH := $(BUILD)/patch/patch.tcl
PATCH := $(BUILD)/patch
ECO_START_NETLIST := $(dir $(ECO_START))$(DESIGN)_final.v

$(PATCH)/inputs.sha: $(ECO_START) $(NETLIST) scripts/eco_cones.py flow/patch.tcl flow/eco_apply.tcl tools/eco_diff.sh FORCE
	$(call sum_of,$(ECO_START) $(NETLIST) scripts/eco_cones.py flow/patch.tcl flow/eco_apply.tcl tools/eco_diff.sh)

$(PATCH)/equivalent: $(PATCH)/inputs.sha
	@mkdir -p $(PATCH)
	@rm -f $@ $(PATCH)/points.txt $(PATCH)/patch.tcl
	@touch $(PATCH)/points.txt
	@current=$(ECO_START_NETLIST); \
	for round in 1 2 3 4 5; do \
	  echo "patch: round $$round, comparing $$current with $(NETLIST)"; \
	  $(PIN) $(call eco_diff,$$current,$(NETLIST),$(PATCH)/diff_$$round,$(PATCH)/points.txt); status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "patch: equal to the synthesised netlist after $$((round - 1)) patch rounds"; \
	    cp $(PATCH)/points.txt $@; exit 0; \
	  fi; \
	  if [ $$status -ne 3 ]; then exit 1; fi; \
	  $(PIN) python3 scripts/eco_cones.py --liberty $(GRADED) --old $(ECO_START_NETLIST) --new $(NETLIST) \
	    --points $(PATCH)/points.txt --prefix $(ECO_PREFIX) --tcl $(ECO_PATCH) > $(PATCH)/cones_$$round.log 2>&1 \
	    || { tail -20 $(PATCH)/cones_$$round.log; exit 1; }; \
	  grep -h "takes\|carried" $(PATCH)/cones_$$round.log; \
	  $(PIN) $(call layout,flow/patch.tcl,$(PATCH)/run_$$round.json) > $(PATCH)/patch_$$round.log 2>&1 \
	    || { tail -20 $(PATCH)/patch_$$round.log; exit 1; }; \
	  grep -h "^patch:" $(PATCH)/patch_$$round.log; \
	  current=$(PATCH)/$(DESIGN).v; \
	done; \
	echo "patch: still not equal after five rounds"; exit 1

PATCH_TEST := $(BUILD)/patch_test
test-eco-patch-inner: $(PATCH)/equivalent
	@rm -rf $(PATCH_TEST)
	@mkdir -p $(PATCH_TEST)
	@cp $(PATCH)/patch.tcl $(PATCH)/points.txt $(PATCH_TEST)/
	@echo "test: a carried cell with one input on the wrong net must fail the patch comparison"
	@ECO_PATCH=$(PATCH_TEST)/patch.tcl ECO_BREAK=tests/cases/eco_patch_broken.tcl \
	  $(PIN) $(call layout,flow/patch.tcl,$(PATCH_TEST)/run.json) > $(PATCH_TEST)/patch.log 2>&1 \
	  || { tail -20 $(PATCH_TEST)/patch.log; exit 1; }
	@grep -h "^eco_patch_broken:" $(PATCH_TEST)/patch.log
	@$(PIN) $(call eco_diff,$(PATCH_TEST)/$(DESIGN).v,$(NETLIST),$(PATCH_TEST)/diff,$(PATCH_TEST)/points.txt) \
	  > $(PATCH_TEST)/diff.out 2>&1; status=$$?; cat $(PATCH_TEST)/diff.out; \
	  echo "test: the comparison ended with status $$status"; test $$status -eq 1 \
	  && grep -q "still differs after its cone was carried" $(PATCH_TEST)/diff.out
	@echo "test: the patch comparison failed as it should"

endif
