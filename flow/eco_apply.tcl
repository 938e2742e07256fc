# Functional patch on a routed database

set block [ord::get_db_block]
set db [ord::get_db]
set eco_added {}
set eco_removed {}
set eco_rewired {}

# Find a net by name, making the patch's own nets on first use and a tie cell for a constant
proc eco_net {name} {
    global block db eco_added
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {$name in {1'b0 1'b1}} {
        set master [expr {$name eq "1'b1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set pin [expr {$name eq "1'b1" ? "H" : "L"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[string index $name end]]
        set net [odb::dbNet_create $block eco_tie_[string index $name end]]
        [$tie findITerm $pin] connect $net
        lappend eco_added $tie
        return $net
    }
    if {![string match eco* $name]} { error "eco: the routed database has no net $name" }
    return [odb::dbNet_create $block $name]
}

# Add one cell of the patch, placed at the middle of the placed cells on its nets
proc eco_cell {name master pins} {
    global block db eco_added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot make $name of $master" }
    set xs {}
    set ys {}
    dict for {pin net_name} $pins {
        set net [eco_net $net_name]
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        [$inst findITerm $pin] connect $net
    }
    if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    lappend eco_added $inst
}

# Move a register's pin onto the net that the patch built for it
proc eco_rewire {name pin net_name} {
    global block eco_rewired
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net_name]
    lappend eco_rewired $old
}

# Remove the cells that drive nothing any more, back from the nets that lost a register pin
proc eco_sweep {} {
    global block eco_rewired eco_removed
    set queue $eco_rewired
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$net getBTerms] ne ""} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} continue
        set busy 0
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] { if {![$other isOutputSignal]} { set busy 1 } }
            if {[[$iterm getNet] getBTerms] ne ""} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
            if {[$iterm isOutputSignal]} { lappend outputs $pin_net } else { lappend inputs $pin_net }
        }
        lappend eco_removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs { if {[$output getITerms] eq ""} { odb::dbNet_destroy $output } }
        lappend queue {*}$inputs
    }
}

# Apply the patch and sweep
source $::env(ECO_PATCH)
eco_sweep
puts "eco: [llength $eco_added] cells added, [llength $eco_removed] removed, [llength $eco_rewired] register pins moved"
