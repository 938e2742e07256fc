# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
open_design scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells once to find where the flip-flops lie
global_placement -density $place_density

# Stitch the chains by location
source [file join [file dirname [info script]] stitch.tcl]

# Place again with the chains and for timing
global_placement -incremental -timing_driven -density $place_density

save_design global
write_def $build/global/$design.def
write_verilog $build/global/$design.v
