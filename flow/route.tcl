# Routing

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design hold
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/route

# Route globally, keeping part of each layer for pin access and vias
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global route, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair slew and load on the routed estimate with margin for detailed routing, the scan enable
# tree included, then legalise and reroute what moved
# The scan enable is freed for this repair: held constant, its tree shows no transition to the
# timer, and timing repair had left one inverter driving nine (287 ps at the slow corner).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

# Repair hold on the routed estimate, with the scan enable as at the clock tree
if {$hold_frees_scan_enable} { unset_case_analysis [get_ports scan_en] }
if {$route_hold_margin} { repair_hold -hold_margin $route_hold_margin } else { repair_hold }
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "route: after repair, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# Fill the free sites ahead of detailed routing, so that the router sees the decoupling cells
# Each threshold's implant needs fill of its own kind.
set fill_cells {}
foreach vt $cell_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement

# Route in detail on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/route/drc.rpt -droute_end_iter $route_iterations -verbose 1

# Mend any marker that the router's own rounds left
# A marker that survives does not end the run, so that the routed database is kept for repair;
# the sign-off routing check judges it. Clocks, timing and limits are judged on the extracted parasitics
# of the final stage, since the run's own timing check takes one of the two corners unasked here.
set markers [mend_route_markers]
puts "route: $markers router markers left"
end_run_checks {placement power_grid routed}

save_design route
