# Floorplan off its targets, for the floorplan check

set block [ord::get_db_block]

# Turn one store buffer macro so that its pins face east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_sb.u_be*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

# Take one scan flip-flop off its chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# Claim a frozen outline one row taller than the laid-out core
set core_outline [list [lindex $core_outline 0] [expr {[lindex $core_outline 1] + 0.27}]]
