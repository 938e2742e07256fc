# Release 1.5: the 1.4 RTL with a kill's cut of the store buffer, laid out by the 1.4 flow

FLUSH_BUILD   := build/$(DESIGN)_flush
FLUSH_SRC     := $(FLUSH_BUILD)/src
FLUSH_PATCHES := eco/rtl.patch eco/fix.patch eco/drain.patch eco/flush.patch
FLUSH_SOURCES  = ECO_DIR=$(FLUSH_BUILD) ECO_SRC=$(FLUSH_SRC) ECO_PATCHES="$(FLUSH_PATCHES)"
# The settings of 1.4, a clock trim with more rounds and a lower target, and a stage that routes any
# clock trunk that leaves M6 and M7 beyond pin access again, ahead of every other net
FLUSH_FLOW     = $(DRAIN_FLOW) LP_CLOCK_TRIM=flow/flush_trim.tcl FLOW_TRUNKS=1
FLUSH_LAYOUT   = LP_BUILD=$(FLUSH_BUILD) LP_SRC=$(FLUSH_SRC) $(FLUSH_FLOW)

.PHONY: flush flush-sources flush-bench flush-checks flush-units flush-poppy flush-cases flush-case-runs test-flush-on-drain

# Patched copy of the RTL and testbench, with its design description
flush-sources:
	@$(MAKE) --no-print-directory eco-sources $(FLUSH_SOURCES)

# Both benches on the 1.5 RTL
flush-bench:
	@$(MAKE) --no-print-directory eco-bench $(FLUSH_SOURCES)

# The unit benches, the four-state runs and the bench's bad inputs on the 1.5 RTL, after flush-sources
FLUSH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLUSH_SRC)/design.json)
FLUSH_RUNS = RTL_ROOT=$(FLUSH_SRC) RTL_FILES="$(FLUSH_RTL)" BENCH_FILES="$(addprefix $(FLUSH_SRC)/,$(BENCH_FILES))" \
  INJECT_FILES="$(addprefix $(FLUSH_SRC)/,$(INJECT_FILES))"

flush-units:
	@$(MAKE) --no-print-directory bench-units bench-units-two-state UNIT_ROOT=$(FLUSH_SRC) BENCH_DIR=$(FLUSH_BUILD)/bench_units

flush-poppy:
	@$(MAKE) --no-print-directory bench-poppy $(FLUSH_RUNS) BENCH_POPPY_DIR=$(FLUSH_BUILD)/bench_poppy

flush-cases:
	@$(MAKE) --no-print-directory test-index-reads test-page-check $(FLUSH_RUNS) BENCH_DIR=$(FLUSH_BUILD)/bench_cases

# Every kill, port, reissue and flush case alone on the 1.5 RTL, after flush-bench has built its bench
flush-case-runs:
	@$(MAKE) --no-print-directory test-cases-pass test-reissue-cases-pass test-flush-cases-pass ECO_SOURCE_STEP= $(FLUSH_SOURCES)

# Each flush case alone must fail on the 1.4 RTL
test-flush-on-drain: drain-sources
	@$(MAKE) --no-print-directory test-flush-cases ECO_SOURCE_STEP= $(DRAIN_SOURCES)

# The layout, its stream, timing in both modes and the views, with the pins and outline of 1.1
flush: eco flush-sources
	@echo "flush: release 1.5 from the patched sources"
	@$(MAKE) --no-print-directory $(FLUSH_LAYOUT) $(FLUSH_BUILD)/pins/$(DESIGN)_pins.def
	@$(MAKE) --no-print-directory $(FLUSH_LAYOUT) lp-route lp-views

# The project's own checks on 1.5, those of 1.2
flush-checks:
	@$(MAKE) --no-print-directory $(FLUSH_LAYOUT) lp-checks

# Any target of the 1.5 build, such as flush-clock-report
flush-%:
	@$(MAKE) --no-print-directory $(FLUSH_LAYOUT) lp-$*

# Continuous integration on release 1.5, in a folder of its own. The flow places the pins anew,
# because the pins of 1.1 come from a layout that CI does not build.
FLUSH_CI_BUILD := build/$(DESIGN)_flush_ci
FLUSH_CI = LP_BUILD=$(FLUSH_CI_BUILD) LP_SRC=$(FLUSH_SRC) $(FLUSH_FLOW) LP_PINS= SIGNOFF_CONFIG=signoff/$(DESIGN)_flush.toml \
  EARLY_DEFINES="-D build=$(FLUSH_CI_BUILD)"

# Any target of that build, such as flush-ci-ci-flow or flush-ci-equiv
flush-ci-%:
	@$(MAKE) --no-print-directory $(FLUSH_CI) lp-$*
