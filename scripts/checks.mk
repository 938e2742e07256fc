# Scan shift and four-state reset simulations

# Leave the including Makefile's default goal as it was
checks_default_goal := $(.DEFAULT_GOAL)

SIM_BUILD := build/scansim
SIM_NETLIST ?= build/vmu/final/vmu_final.v
SIM_PIN := taskset -c 6
SIM_TIME_LIMIT ?= 1800

# Models: the kit's cells with a twin for each threshold flavour, and the register files
KIT_MODEL_DIR = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
KIT_MODELS = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
MACRO_MODELS := $(wildcard rtl/macros/*.v)
CELL_FLAVOURS := $(SIM_BUILD)/cells/cell_flavours.v
CELL_TABLE := $(SIM_BUILD)/cells/cell_table.tcl
NETLIST_LIBRARIES = $(MACRO_MODELS) $(CELL_FLAVOURS) $(KIT_MODELS)
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-sim reset-sim test-scan-sim test-reset-sim

# The kit's dff.v is left out, because it defines three of the sequential cells again
$(CELL_FLAVOURS) $(CELL_TABLE) &: scripts/sim_cells.tcl
	@tclsh scripts/sim_cells.tcl $(SIM_BUILD)/cells $(KIT_MODELS)

# Scan flush of a netlist into a folder: $(call scan_flush,NETLIST,FOLDER)
scan_flush = SIM_TIME_LIMIT=$(SIM_TIME_LIMIT) \
  SIM_COMMAND="$(call simulate_netlist,vmu_scan_tb,tb/vmu_scan_tb.sv $(1),$(NETLIST_LIBRARIES))" \
  $(SIM_PIN) tclsh scripts/scan_flush.tcl $(1) $(2) $(CELL_TABLE)

scan-sim: $(CELL_TABLE)
	@$(call scan_flush,$(SIM_NETLIST),$(SIM_BUILD)/flush)

# Reset run of the RTL or of a netlist: $(call reset_rtl,SOURCES,LOG), $(call reset_netlist,NETLIST,LOG)
reset_rtl = SIM_TIME_LIMIT=$(SIM_TIME_LIMIT) \
  SIM_COMMAND="$(call simulate,vmu_reset_tb,tb/vmu_reset_tb.sv $(1),$(KIT_MODELS))" \
  $(SIM_PIN) tclsh scripts/sim_run.tcl reset $(2)
reset_netlist = SIM_TIME_LIMIT=$(SIM_TIME_LIMIT) \
  SIM_COMMAND="$(call simulate_netlist,vmu_reset_tb,tb/vmu_reset_tb.sv $(1),$(NETLIST_LIBRARIES))" \
  $(SIM_PIN) tclsh scripts/sim_run.tcl reset $(2)

reset-sim: $(CELL_FLAVOURS)
	@status=0; \
	echo "reset-sim: RTL"; \
	$(call reset_rtl,$(SIM_RTL),$(SIM_BUILD)/reset/rtl.log) || status=1; \
	echo "reset-sim: netlist $(SIM_NETLIST)"; \
	if [ -f $(SIM_NETLIST) ]; then $(call reset_netlist,$(SIM_NETLIST),$(SIM_BUILD)/reset/netlist.log) || status=1; \
	else echo "reset-sim: missing netlist $(SIM_NETLIST)"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "reset-sim: PASS on the RTL and on $(SIM_NETLIST)"; \
	else echo "reset-sim: FAIL"; fi; \
	exit $$status

# Each check seen to fail on a broken input
test-scan-sim: $(CELL_TABLE)
	@mkdir -p $(SIM_BUILD)/test
	@echo "test: a flip-flop that does not shift must fail the scan flush in simulation"
	@tclsh tests/cases/scan_enable_low.tcl $(SIM_NETLIST) $(SIM_BUILD)/test/scan_enable_low.v
	@$(call scan_flush,$(SIM_BUILD)/test/scan_enable_low.v,$(SIM_BUILD)/test/scan_enable_low) \
	  > $(SIM_BUILD)/test/scan_enable_low.log 2>&1; status=$$?; \
	  grep -h "FAIL\|traced" $(SIM_BUILD)/test/scan_enable_low.log; \
	  test $$status -ne 0 && grep -q "traced in" $(SIM_BUILD)/test/scan_enable_low.log \
	    && test $$(grep -c "^scan: chain .*: FAIL" $(SIM_BUILD)/test/scan_enable_low.log) -eq 1
	@echo "test: a chain cut at a scan input must fail the trace"
	@tclsh tests/cases/scan_link_cut.tcl $(SIM_NETLIST) $(SIM_BUILD)/test/scan_link_cut.v
	@$(call scan_flush,$(SIM_BUILD)/test/scan_link_cut.v,$(SIM_BUILD)/test/scan_link_cut) \
	  > $(SIM_BUILD)/test/scan_link_cut.log 2>&1; status=$$?; \
	  grep -h "FAIL" $(SIM_BUILD)/test/scan_link_cut.log; \
	  test $$status -ne 0 && grep -q "without reaching a scan output" $(SIM_BUILD)/test/scan_link_cut.log
	@echo "test: the scan flush failed as it should"

test-reset-sim:
	@rm -rf $(SIM_BUILD)/test/rtl
	@mkdir -p $(SIM_BUILD)/test/rtl
	@echo "test: a control register without its reset must fail the reset simulation"
	@tar -cf - $(SIM_RTL) | tar -xf - -C $(SIM_BUILD)/test/rtl
	@patch -s -d $(SIM_BUILD)/test/rtl -p1 < tests/cases/reset_flush_busy.patch
	@$(call reset_rtl,$(addprefix $(SIM_BUILD)/test/rtl/,$(SIM_RTL)),$(SIM_BUILD)/test/reset_flush_busy.log) \
	  > $(SIM_BUILD)/test/reset_flush_busy.out 2>&1; status=$$?; \
	  grep -h "is x\|never\|FAIL" $(SIM_BUILD)/test/reset_flush_busy.out; \
	  test $$status -ne 0 && grep -q "^reset: seq_issue_ready is x" $(SIM_BUILD)/test/reset_flush_busy.out
	@echo "test: the reset simulation failed as it should"

.DEFAULT_GOAL := $(checks_default_goal)
