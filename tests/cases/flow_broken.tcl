# Layout and constraints off the flow's rules, for the flow checks

set block [ord::get_db_block]

# Leave an output port without a budget
unset_output_delay -clock clk [get_ports seq_done_valid]

# Move one load buffer macro onto its neighbour
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation $x $y

# Take one cell off its ground net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm VSS] ne "NULL"} {
        [$inst findITerm VSS] disconnect
        break
    }
}
