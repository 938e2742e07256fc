# Layout tool hooks
# The flow scripts call these procs for the steps that only this layout tool has, so that a change
# of tool changes this file and not the flow.

# Keep a net's routing within a layer range such as M6-M7
proc route_net_on_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}

# Mend what the router's own rounds left, and return the number of markers that remain
proc mend_route_markers {} {
    finish_route
}

# End the run on the tool's own checks of the listed kinds
proc end_run_checks {kinds} {
    check_run $kinds
}

# Repair hold at the ends that miss it, padding none that meets it
proc repair_hold_missed {args} {
    repair_timing -hold -hold_missed_only {*}$args
}

# Route in detail with the named nets first: they give way last, and the others make way for them
proc route_nets_first {nets args} {
    detailed_route -first_nets $nets {*}$args
}
