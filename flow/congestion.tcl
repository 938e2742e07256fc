# Global routing congestion of the placed design

source [file join [file dirname [info script]] setup.tcl]
open_design place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, leaving out the clock nets that the tree will rebuild
tee -file $build/place/congestion.rpt {
    global_route -verbose -allow_congestion -skip_large_fanout_nets 1000
}
estimate_parasitics -global_routing
puts "congestion: wrote $build/place/congestion.rpt"
