# Release 1.3: the 1.1 RTL with the functional repairs, laid out by the 1.2 flow

FIX_BUILD   := build/$(DESIGN)_fix
FIX_SRC     := $(FIX_BUILD)/src
FIX_PATCHES := eco/rtl.patch eco/fix.patch
FIX_SOURCES  = ECO_DIR=$(FIX_BUILD) ECO_SRC=$(FIX_SRC) ECO_PATCHES="$(FIX_PATCHES)"
FIX_LAYOUT   = LP_BUILD=$(FIX_BUILD) LP_SRC=$(FIX_SRC)

.PHONY: fix fix-sources fix-bench fix-checks

# Patched copy of the RTL and testbench, with its design description
fix-sources:
	@$(MAKE) --no-print-directory eco-sources $(FIX_SOURCES)

# Both benches on the 1.3 RTL
fix-bench:
	@$(MAKE) --no-print-directory eco-bench $(FIX_SOURCES)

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
