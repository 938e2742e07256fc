# Hold in scan shift

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design cts $::env(FLOW_SHIFT_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair the hold of shift paths, which the functional repair does not see: ports whose
# budgets hold in this mode alone, the resets among them
repair_hold
detailed_placement
check_placement

save_design hold
write_def $build/hold/$design.def
write_verilog $build/hold/$design.v
