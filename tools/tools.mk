# Tool commands

# Synthesis, a Tcl script that takes its inputs from SYNTH_* in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout, one flow script a call: $(call layout,SCRIPT,RECORD)
# The run stops where a constraint names nothing or a value is dropped or guessed, and RECORD
# gets its verdict.
layout = laypnr -no_splash --no-guess --run-record $(2) -exit $(1)

# Checks, one script a call: $(call layout_check,SCRIPT,RECORD)
# The hook ends the run on the script's own verdict, not on timing that only the clock tree settles.
layout_check = env CHECK_SCRIPT=$(1) laypnr -no_splash --no-guess --run-record $(2) -exit tools/check_hook.tcl

# Equivalence of a layout netlist with the RTL: $(call equiv,NETLIST,FOLDER)
equiv = tools/equiv.sh $(1) $(2)
