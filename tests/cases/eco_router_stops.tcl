# Routed layout with slew, setup and hold misses, whose router stops on its first call in the
# post-route repair as it does on a pin left without access point; the repair must then route
# every data net again and repair what the new wires miss. With ECO_ROUTER_STOPS=2 it stops on
# its second call as well, and the stage must fail.
source [file join [file dirname [info script]] eco_broken.tcl]
source tools/router_stop.tcl
stop_router_calls [expr {[info exists ::env(ECO_ROUTER_STOPS)] ? $::env(ECO_ROUTER_STOPS) : 1}]
