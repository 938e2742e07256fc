# Routed layout with slew, setup and hold misses, whose router stops on its first call in the
# post-route repair as it does on a pin left without access point (DRT-1231); the repair must
# then route every data net again and repair what the new wires miss. With ECO_ROUTER_STOPS=2 it
# stops on its second call as well, and the stage must fail.
source [file join [file dirname [info script]] eco_broken.tcl]

set ::eco_router_calls 0
set ::eco_router_stops [expr {[info exists ::env(ECO_ROUTER_STOPS)] ? $::env(ECO_ROUTER_STOPS) : 1}]
rename detailed_route eco_router_detailed_route
proc detailed_route {args} {
    incr ::eco_router_calls
    if {$::eco_router_calls <= $::eco_router_stops} {
        puts "eco_router_stops: call $::eco_router_calls of the router stops"
        utl::error DRT 1231 "Pin without access point (test case eco_router_stops, call $::eco_router_calls)."
    }
    eco_router_detailed_route {*}$args
}
