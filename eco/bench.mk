# Release 1.1 bench on a patched copy

ECO_DIR          := build/vmu_eco
ECO_SRC          := $(ECO_DIR)/src
ECO_PATCHES      := eco/rtl.patch
ECO_SOURCE_STEP  ?= eco-sources
ECO_BENCH_FILES  := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_INJECT_FILES := $(addprefix $(ECO_SRC)/,$(INJECT_FILES))
ECO_RTL           = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
ECO_SIGNOFF_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_SRC)/design.json)
ECO_RUN_LOGS     := $(foreach run,$(BENCH_RUNS),$(ECO_DIR)/bench/$(firstword $(subst :, ,$(run))).log)

.PHONY: eco-sources eco-bench test-eco-bench test-eco-regfile

# Copy, patch and point the design description at the copy, the register file models aside
eco-sources:
	@echo "eco: copying rtl/, tb/ and design.json to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@echo "eco: applying eco/tb.patch"
	@patch -s -d $(ECO_SRC) -p1 < eco/tb.patch
	@sed -i -e '/"rtl\/macros\//!s#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' -e 's#"tb"#"$(ECO_SRC)/tb"#' \
	  $(ECO_SRC)/design.json
	@echo "eco: $(ECO_SRC)/design.json names $$(grep -c '"$(ECO_SRC)/' $(ECO_SRC)/design.json) files and folders of the copy"

# Build and run both benches on the patched RTL. The harness is included through -Itb from the
# committed tb/, so the testbench patch must leave it alone.
eco-bench: $(ECO_SOURCE_STEP)
	@echo "eco: the patched bench on the patched RTL"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench RTL_FILES="$(ECO_RTL)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" INJECT_FILES="$(ECO_INJECT_FILES)"
	@hits=$$(sed -n 's/.*: \([0-9]*\) page checks on a micro-TLB hit.*/\1/p' $(ECO_RUN_LOGS) | awk '{ s += $$1 } END { print s + 0 }'); \
	  met=$$(sed -n 's/.*: \([0-9]*\) of them at P4 in the cycle after another page.*/\1/p' $(ECO_RUN_LOGS) | awk '{ s += $$1 } END { print s + 0 }'); \
	  echo "eco: $$hits page checks on a micro-TLB hit over the runs, $$met of them at P4 in the cycle after another page's refill"

# The patched bench on the 1.0 RTL must fail the page check, in the directed refill phase and in
# the phase timed at the ports as well. The sign-off bench, which holds no probe, must then fail
# the lone loads timed at the ports on the 1.1 RTL with one more stage between P6 and P7, those
# that meet no refill too. The runs go on past their first failure to count them.
ECO_OLD   := $(ECO_DIR)/bench_1.0
ECO_STAGE := $(ECO_DIR)/bench_extra_stage
test-eco-bench: $(ECO_SOURCE_STEP)
	@echo "test: the patched bench on the 1.0 RTL must fail the page check on hits after another page's refill"
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_OLD) BENCH_FILES="$(ECO_BENCH_FILES)"
	@echo "test: running tlb seed 6"
	@taskset -c $(BENCH_CPUS) $(ECO_OLD)/obj/vmu_tb +test=tlb +seed=6 +period_ns=$(BENCH_PERIOD) +verilator+error+limit+10000 \
	  > $(ECO_OLD)/tlb.log 2>&1; \
	  grep -m 1 'page check on a micro-TLB hit took' $(ECO_OLD)/tlb.log | cut -c 1-300; \
	  grep -m 1 'page check timed at the ports took' $(ECO_OLD)/tlb.log | cut -c 1-400; \
	  grep -h -e 'page checks on a micro-TLB hit' -e 'after another page' -e 'lone loads timed at the ports' -e '^FIGURE page_check' \
	    -e '^BENCH' $(ECO_OLD)/tlb.log; \
	  total=$$(grep -c 'page check on a micro-TLB hit took' $(ECO_OLD)/tlb.log); \
	  phase=$$(sed -n '/tlb: hits at P4 when/,/tlb: lone hits timed at the ports/p' $(ECO_OLD)/tlb.log | grep -c 'page check on a micro-TLB hit took'); \
	  ports=$$(grep -c 'page check timed at the ports took' $(ECO_OLD)/tlb.log); \
	  echo "test: $$total hits over seven cycles, $$phase of them in the refill phase"; \
	  echo "test: $$ports lone loads over seven cycles timed at the ports"; \
	  if grep -q 'BENCH PASS' $(ECO_OLD)/tlb.log || [ $$phase -eq 0 ]; then \
	    echo "test: FAIL, the refill phase did not fail the page check"; exit 1; fi; \
	  if [ $$ports -eq 0 ]; then \
	    echo "test: FAIL, the phase timed at the ports did not fail the page check"; exit 1; fi
	@echo "test: the bench failed as it should"
	@echo "test: the sign-off bench on the 1.1 RTL with a stage added between P6 and P7 must fail the page check at the ports"
	@rm -rf $(ECO_STAGE)
	@mkdir -p $(ECO_STAGE)
	@cp -r $(ECO_SRC)/rtl $(ECO_STAGE)
	@patch -s -d $(ECO_STAGE) -p1 < tests/cases/page_check_extra_stage.patch
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_STAGE) BENCH_FILES="$(ECO_SIGNOFF_FILES)" \
	  RTL_FILES="$(subst $(ECO_SRC)/,$(ECO_STAGE)/,$(ECO_RTL))"
	@echo "test: running tlb seed 6"
	@taskset -c $(BENCH_CPUS) $(ECO_STAGE)/obj/vmu_tb +test=tlb +seed=6 +period_ns=$(BENCH_PERIOD) +verilator+error+limit+10000 \
	  > $(ECO_STAGE)/tlb.log 2>&1; \
	  grep -m 1 'page check timed at the ports took' $(ECO_STAGE)/tlb.log | cut -c 1-400; \
	  grep -h -e 'lone loads timed at the ports' -e '^FIGURE page_check' -e '^BENCH' $(ECO_STAGE)/tlb.log; \
	  alone=$$(grep -c 'page check timed at the ports took .* exactly 7 expected' $(ECO_STAGE)/tlb.log); \
	  met=$$(grep -c 'page check timed at the ports took .* at most 7 allowed' $(ECO_STAGE)/tlb.log); \
	  echo "test: $$alone lone loads off seven cycles with no walk answered during them, $$met over seven cycles with one"; \
	  if grep -q 'BENCH PASS' $(ECO_STAGE)/tlb.log || [ $$alone -eq 0 ] || [ $$met -eq 0 ]; then \
	    echo "test: FAIL, the phase timed at the ports did not fail both checks"; exit 1; fi
	@echo "test: the bench failed as it should"

# Release 1.1 keeps the micro-TLB data that a register file read while another row was written,
# which release 1.0 read again. With a register file model that returns other data in that case,
# the 1.1 RTL must fail the tlb run and the 1.0 RTL must pass it.
ECO_RF       := $(ECO_DIR)/regfile_disturbed
ECO_RF_MODEL := $(ECO_RF)/rtl/macros/fakeregfile_32x46.v
test-eco-regfile: $(ECO_SOURCE_STEP)
	@echo "test: a register file that disturbs a read during another row's write must fail 1.1 and pass 1.0"
	@rm -rf $(ECO_RF)
	@mkdir -p $(dir $(ECO_RF_MODEL))
	@cp rtl/macros/fakeregfile_32x46.v $(ECO_RF_MODEL)
	@patch -s -d $(ECO_RF) -p1 < tests/cases/regfile_read_during_write.patch
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_RF)/bench_1.1 BENCH_FILES="$(ECO_BENCH_FILES)" \
	  RTL_FILES="$(subst rtl/macros/fakeregfile_32x46.v,$(ECO_RF_MODEL),$(ECO_RTL))"
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_RF)/bench_1.0 \
	  RTL_FILES="$(subst rtl/macros/fakeregfile_32x46.v,$(ECO_RF_MODEL),$(RTL_FILES))"
	@for release in 1.1 1.0; do \
	  echo "test: running tlb seed 6 on the $$release RTL"; \
	  taskset -c $(BENCH_CPUS) $(ECO_RF)/bench_$$release/obj/vmu_tb +test=tlb +seed=6 +period_ns=$(BENCH_PERIOD) \
	    > $(ECO_RF)/tlb_$$release.log 2>&1; \
	  grep -m 1 -e 'Assertion failed' -e '^BENCH' $(ECO_RF)/tlb_$$release.log | cut -c 1-250; \
	done; \
	if grep -q 'BENCH PASS' $(ECO_RF)/tlb_1.1.log || ! grep -q 'Assertion failed' $(ECO_RF)/tlb_1.1.log; then \
	  echo "test: FAIL, the 1.1 RTL passed with the disturbing register file"; exit 1; fi; \
	if [ "$$(grep -v '^- ' $(ECO_RF)/tlb_1.0.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "test: FAIL, the 1.0 RTL failed with the disturbing register file"; exit 1; fi
	@echo "test: 1.1 needs the register file's read during another row's write, 1.0 does not"
