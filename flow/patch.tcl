# Functional patch, for its equivalence check

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_START)

# Carry the changed cones into the released database
source [file join [file dirname [info script]] eco_apply.tcl]

# A test case breaks the patched netlist here
if {[info exists ::env(ECO_BREAK)]} { source $::env(ECO_BREAK) }
write_verilog [file dirname $::env(ECO_PATCH)]/$design.v
puts "patch: [llength $eco_added] cells added, [llength $eco_removed] removed"
