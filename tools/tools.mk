# Tool commands

# Synthesis, a Tcl script that takes its inputs from SYNTH_* in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Procs for the steps that only this layout tool has, which every flow script sources
export FLOW_HOOKS := tools/flow_hooks.tcl

# Layout, one flow script a call: $(call layout,SCRIPT,RECORD)
# The run stops where a constraint names nothing or a value is dropped or guessed, and RECORD
# gets its verdict. STA-1122 may pass: the kit's FF view of the RVT XOR and XNOR cells has arcs that
# its SS view lacks, and the flow bars those cells. DRT-9890 may pass: the router has no step for
# the technology LEF's M5 density rule, which belongs to metal fill and is left to the sign-off
# DRC deck. The twelve input bits that no register reads (csr_htrans[0], csr_hwdata[31:28],
# dc_resp_tag[6:0]) become endpoints of their own once their budgets name the tree's reference
# pin, and only that exact message may pass.
unread_inputs := STA-9764:check_setup: 12 unconstrained endpoint(s)
# LPN-0085 may pass: the LEF gives no resistance for M8, M9, Pad and V9, which carry no signal; the
# sign-off drop analysis takes the kit's own values for the supply straps.
# STA-3451 may pass: the post-route repair of release 1.2 times shift after the functional mode,
# whose constraints it drops.
# STA-1556 may pass in this one wording: the post-route repair names the functional mode again to
# judge it once more after the shift mode's repair changed the layout. The pass's reports name each
# corner, and its repairs take both corners, as in the mode's first pass.
func_again := STA-1556:mode func has several scenes; commands that name none take the first.
layout = laypnr -no_splash --no-guess --allow STA-1122 --allow DRT-9890 --allow LPN-0085 --allow STA-3451 --allow "$(unread_inputs)" \
  --allow "$(func_again)" --run-record $(2) -exit $(1)

# A stage that times extracted parasitics at both corners itself: $(call layout_extracted,SCRIPT,RECORD)
# The hook names the checks by which the run ends, because the run's own timing check on extracted
# wires takes the first corner for commands that name none (STA-1556) and stops there.
layout_extracted = env FLOW_SCRIPT=$(1) $(call layout,tools/extracted_hook.tcl,$(2))

# Checks, one script a call: $(call layout_check,SCRIPT,RECORD)
# The hook ends the run on the script's own verdict, not on timing that only the clock tree settles.
layout_check = env CHECK_SCRIPT=$(1) laypnr -no_splash --no-guess --allow STA-1122 --run-record $(2) -exit tools/check_hook.tcl

# Reports, one script a call, which run to their end whatever they find: $(call layout_report,SCRIPT)
layout_report = laypnr -no_splash -exit $(1)

# Equivalence of a layout netlist with the RTL: $(call equiv,NETLIST,FOLDER)
equiv = tools/equiv.sh $(1) $(2)

# First register or output at which a layout netlist differs from a synthesised one, added to a list:
# $(call eco_diff,LAYOUT,SYNTH,FOLDER,LIST); status 0 when equal, 3 when a point was added
eco_diff = env EQUIV_LIBERTY="$(GRADED)" tools/eco_diff.sh $(1) $(2) $(3) $(4)

# Simulation

# Four-state run of one testbench from X: $(call simulate,TOP,SOURCES,LIBRARIES)
# LIBRARIES hold cell and macro models, whose modules are never tops. Two threads at most.
simulate = poppy sim --top $(1) --threads 2 --build-threads 2 $(2) $(addprefix -v ,$(3))

# A netlist runs with zero delays and without timing checks, since nothing annotates its cells
simulate_netlist = $(call simulate,$(1),$(2),$(3)) -nospecify

# Testbench runs under the same simulator
include tools/bench_poppy.mk
