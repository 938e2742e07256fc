# Functional patch, for its equivalence check

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_START)
file mkdir $build/patch

# Carry the changed cones into the released database
source [file join [file dirname [info script]] eco_apply.tcl]
write_verilog $build/patch/$design.v
puts "patch: [llength $eco_added] cells added, [llength $eco_removed] removed"
