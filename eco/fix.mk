# Release 1.3: the 1.1 RTL with the functional repairs, laid out by the 1.2 flow

FIX_BUILD   := build/$(DESIGN)_fix
FIX_SRC     := $(FIX_BUILD)/src
FIX_PATCHES := eco/rtl.patch eco/fix.patch
FIX_SOURCES  = ECO_DIR=$(FIX_BUILD) ECO_SRC=$(FIX_SRC) ECO_PATCHES="$(FIX_PATCHES)"
FIX_LAYOUT   = LP_BUILD=$(FIX_BUILD) LP_SRC=$(FIX_SRC)

.PHONY: fix fix-sources fix-bench fix-checks fix-units fix-poppy fix-cases

# Patched copy of the RTL and testbench, with its design description
fix-sources:
	@$(MAKE) --no-print-directory eco-sources $(FIX_SOURCES)

# Both benches on the 1.3 RTL
fix-bench:
	@$(MAKE) --no-print-directory eco-bench $(FIX_SOURCES)

# The unit benches, the four-state runs and the bench's bad inputs on the 1.3 RTL, after fix-sources
FIX_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIX_SRC)/design.json)
FIX_RUNS = RTL_ROOT=$(FIX_SRC) RTL_FILES="$(FIX_RTL)" BENCH_FILES="$(addprefix $(FIX_SRC)/,$(BENCH_FILES))" \
  INJECT_FILES="$(addprefix $(FIX_SRC)/,$(INJECT_FILES))"

fix-units:
	@$(MAKE) --no-print-directory bench-units bench-units-two-state UNIT_ROOT=$(FIX_SRC) BENCH_DIR=$(FIX_BUILD)/bench_units

fix-poppy:
	@$(MAKE) --no-print-directory bench-poppy $(FIX_RUNS) BENCH_POPPY_DIR=$(FIX_BUILD)/bench_poppy

fix-cases:
	@$(MAKE) --no-print-directory test-index-reads test-page-check $(FIX_RUNS) BENCH_DIR=$(FIX_BUILD)/bench_cases

# The layout, its stream, timing in both modes and the views, with the pins and outline of 1.1
fix: eco fix-sources
	@echo "fix: release 1.3 from the repaired sources"
	@$(MAKE) --no-print-directory $(FIX_LAYOUT) $(FIX_BUILD)/pins/$(DESIGN)_pins.def
	@$(MAKE) --no-print-directory $(FIX_LAYOUT) lp-route lp-views

# The project's own checks on 1.3, those of 1.2
fix-checks:
	@$(MAKE) --no-print-directory $(FIX_LAYOUT) lp-checks

# Any target of the 1.3 build, such as fix-clock-report
fix-%:
	@$(MAKE) --no-print-directory $(FIX_LAYOUT) lp-$*

# Continuous integration on release 1.3, in a folder of its own. The flow places the pins anew,
# because the pins of 1.1 come from a layout that CI does not build.
FIX_CI_BUILD := build/$(DESIGN)_fix_ci
FIX_CI = LP_BUILD=$(FIX_CI_BUILD) LP_SRC=$(FIX_SRC) LP_PINS= SIGNOFF_CONFIG=signoff/$(DESIGN)_fix.toml \
  EARLY_DEFINES="-D build=$(FIX_CI_BUILD)"

# Any target of that build, such as fix-ci-ci-flow or fix-ci-equiv
fix-ci-%:
	@$(MAKE) --no-print-directory $(FIX_CI) lp-$*
