# Final database and parasitics

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design [expr {[info exists ::env(FLOW_ECO_STAGE)] ? $::env(FLOW_ECO_STAGE) : "eco"}]
set final $build/final
file mkdir $final

# Write the hand-off database, layout and netlist ahead of extraction, which drops the router's patches
save_design final
write_def $final/${design}_final.def
write_verilog $final/${design}_final.v

# Extract the routed parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/${design}_final.spef

# End on placement, grid and routing: the timing and clock reports of this stage read the SPEF by
# corner, which the run's own timing check does not.
end_run_checks {placement power_grid routed}
