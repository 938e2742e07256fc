# Test hook: the router stops on its first COUNT calls with the error that a pin left without
# access point raises (DRT-1231), through the tool's own logger, so that the run record sees it
# as it would see the router's own. Sourced by the repair stage's router-stop test case.
proc stop_router_calls {count} {
    set ::router_stop_calls 0
    set ::router_stop_count $count
    rename detailed_route router_stop_detailed_route
    proc detailed_route {args} {
        incr ::router_stop_calls
        if {$::router_stop_calls <= $::router_stop_count} {
            puts "eco_router_stops: call $::router_stop_calls of the router stops"
            utl::error DRT 1231 "Pin without access point (test case, call $::router_stop_calls)."
        }
        router_stop_detailed_route {*}$args
    }
}
