# Release 1.4: the 1.3 RTL with stores held for older loads, laid out by the 1.2 flow

DRAIN_BUILD   := build/$(DESIGN)_drain
DRAIN_SRC     := $(DRAIN_BUILD)/src
DRAIN_PATCHES := eco/rtl.patch eco/fix.patch eco/drain.patch
DRAIN_SOURCES  = ECO_DIR=$(DRAIN_BUILD) ECO_SRC=$(DRAIN_SRC) ECO_PATCHES="$(DRAIN_PATCHES)"
# Its settings keep the clock gates to the sizes that their loads need, and hold is repaired once more
# with the fast corner timed alone
DRAIN_FLOW     = LP_SETTINGS=flow/drain.tcl FLOW_FAST_ALONE=1
DRAIN_LAYOUT   = LP_BUILD=$(DRAIN_BUILD) LP_SRC=$(DRAIN_SRC) $(DRAIN_FLOW)

.PHONY: drain drain-sources drain-bench drain-checks drain-units drain-poppy drain-cases drain-case-runs test-reissue-on-fix

# Patched copy of the RTL and testbench, with its design description
drain-sources:
	@$(MAKE) --no-print-directory eco-sources $(DRAIN_SOURCES)

# Both benches on the 1.4 RTL
drain-bench:
	@$(MAKE) --no-print-directory eco-bench $(DRAIN_SOURCES)

# The unit benches, the four-state runs and the bench's bad inputs on the 1.4 RTL, after drain-sources
DRAIN_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DRAIN_SRC)/design.json)
DRAIN_RUNS = RTL_ROOT=$(DRAIN_SRC) RTL_FILES="$(DRAIN_RTL)" BENCH_FILES="$(addprefix $(DRAIN_SRC)/,$(BENCH_FILES))" \
  INJECT_FILES="$(addprefix $(DRAIN_SRC)/,$(INJECT_FILES))"

drain-units:
	@$(MAKE) --no-print-directory bench-units bench-units-two-state UNIT_ROOT=$(DRAIN_SRC) BENCH_DIR=$(DRAIN_BUILD)/bench_units

drain-poppy:
	@$(MAKE) --no-print-directory bench-poppy $(DRAIN_RUNS) BENCH_POPPY_DIR=$(DRAIN_BUILD)/bench_poppy

drain-cases:
	@$(MAKE) --no-print-directory test-index-reads test-page-check $(DRAIN_RUNS) BENCH_DIR=$(DRAIN_BUILD)/bench_cases

# Every kill, port and reissue case alone on the 1.4 RTL, after drain-bench has built its bench
drain-case-runs:
	@$(MAKE) --no-print-directory test-cases-pass test-reissue-cases-pass ECO_SOURCE_STEP= $(DRAIN_SOURCES)

# Each reissue case alone must fail on the 1.3 RTL
test-reissue-on-fix: fix-sources
	@$(MAKE) --no-print-directory test-reissue-cases ECO_SOURCE_STEP= $(FIX_SOURCES)

# The layout, its stream, timing in both modes and the views, with the pins and outline of 1.1
drain: eco drain-sources
	@echo "drain: release 1.4 from the patched sources"
	@$(MAKE) --no-print-directory $(DRAIN_LAYOUT) $(DRAIN_BUILD)/pins/$(DESIGN)_pins.def
	@$(MAKE) --no-print-directory $(DRAIN_LAYOUT) lp-route lp-views

# The project's own checks on 1.4, those of 1.2
drain-checks:
	@$(MAKE) --no-print-directory $(DRAIN_LAYOUT) lp-checks

# Any target of the 1.4 build, such as drain-clock-report
drain-%:
	@$(MAKE) --no-print-directory $(DRAIN_LAYOUT) lp-$*

# Continuous integration on release 1.4, in a folder of its own. The flow places the pins anew,
# because the pins of 1.1 come from a layout that CI does not build.
DRAIN_CI_BUILD := build/$(DESIGN)_drain_ci
DRAIN_CI = LP_BUILD=$(DRAIN_CI_BUILD) LP_SRC=$(DRAIN_SRC) $(DRAIN_FLOW) LP_PINS= SIGNOFF_CONFIG=signoff/$(DESIGN)_drain.toml \
  EARLY_DEFINES="-D build=$(DRAIN_CI_BUILD)"

# Any target of that build, such as drain-ci-ci-flow or drain-ci-equiv
drain-ci-%:
	@$(MAKE) --no-print-directory $(DRAIN_CI) lp-$*
