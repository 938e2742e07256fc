# Scan chains stitched again along the clock tree

source [file join [file dirname [info script]] chains.tcl]

# Take every size of scan flip-flop, since repair may have resized some since the first stitch
set scan_cells [lsort -unique [lmap cell [get_lib_cells */SDFH*] { get_name $cell }]]

# Late clock arrival of a pin at the slow corner, of either clock, in ps
proc leaf_arrival {iterm} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 [sta::db_to_sta_pin $iterm] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "restitch: no clock arrival at [[$iterm getInst] getName]"
    }
    expr {($early + $late) / 2}
}

# Clock leaves of a set of flip-flops: arrival of the leaf's driver, bounding box, and each member
# with its location in microns
proc clock_leaves {flops} {
    global dbu
    set members [dict create]
    foreach inst $flops { dict lappend members [[$inst findITerm CLK] getNet] $inst }
    set leaves {}
    dict for {net insts} $members {
        set placed {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            lappend placed [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        set xs [lmap item $placed { lindex $item 1 }]
        set ys [lmap item $placed { lindex $item 2 }]
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        lappend leaves [list [leaf_arrival [$net getFirstOutput]] $box $placed]
    }
    return $leaves
}

# Walk leaves from a point, each leaf's flip-flops nearest first. The next leaf is the nearest one,
# where a leaf clocked later than the last one by more than the free skew costs as many microns as
# its picoseconds times the weight: such a step needs hold buffers in shift.
proc walk_leaves {leaves x y time skew_free skew_weight} {
    set order {}
    while {[llength $leaves]} {
        set best ""
        set index 0
        foreach leaf $leaves {
            lassign $leaf arrival box
            lassign $box left bottom right top
            set near [expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}]
            set cost [expr {$near + $skew_weight * max(0.0, $arrival - $time - $skew_free)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index] }
            incr index
        }
        lassign [lindex $leaves [lindex $best 1]] time box placed
        set leaves [lreplace $leaves [lindex $best 1] [lindex $best 1]]
        while {[llength $placed]} {
            set nearest 0
            set distance ""
            set member 0
            foreach item $placed {
                lassign $item inst ix iy
                set span [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance eq "" || $span < $distance} { set distance $span; set nearest $member }
                incr member
            }
            lassign [lindex $placed $nearest] inst x y
            lappend order $inst
            set placed [lreplace $placed $nearest $nearest]
        }
    }
    return [list $order $x $y $time]
}

proc leaf_centre {leaf} {
    set xs [lmap item [lindex $leaf 2] { lindex $item 1 }]
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}

# Order a clock's flip-flops into chains. The leaves are split west to east into groups of the chain
# lengths, and each group is walked from its chain's scan input up its west half and down its east
# half, so that both ends of a chain lie near the ports on the south edge.
proc chain_orders {flops first_chain count skew_free skew_weight} {
    global block dbu
    set centre [dict create]
    foreach leaf [clock_leaves $flops] {
        set x [leaf_centre $leaf]
        foreach item [lindex $leaf 2] { dict set centre [lindex $item 0] $x }
    }
    set sorted [lmap item [lsort -real -index 1 [lmap inst $flops { list $inst [dict get $centre $inst] }]] { lindex $item 0 }]
    set chains {}
    set index $first_chain
    foreach group [split_even $sorted $count] {
        set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set keyed [lmap leaf [clock_leaves $group] { list [leaf_centre $leaf] $leaf }]
        set leaves [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
        set half [expr {[llength $leaves] / 2}]
        set time [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 0 }]]
        lassign [walk_leaves [lrange $leaves 0 $half-1] $x $y $time $skew_free $skew_weight] west x y time
        lassign [walk_leaves [lrange $leaves $half end] $x $y $time $skew_free $skew_weight] east
        lappend chains [concat $west $east]
        incr index
    }
    return $chains
}

proc is_repeater {inst} {
    expr {[[$inst getMaster] getName] in $::repeater_cells}
}

# Net that feeds the head of chain INDEX, past the scan input's repeaters
proc chain_head_net {index} {
    global block scan_cells
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] getName] in $scan_cells} { return $net }
        }
        if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
            error "restitch: scan_in\[$index\] reaches no chain through repeaters"
        }
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
}

# Input pin at which the path to the scan output of chain INDEX leaves the old tail: the first pin,
# walking back from the port, on a net that also feeds other loads or that the tail drives
proc chain_tail_pin {index} {
    global block scan_cells
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set pin ""
    while 1 {
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        set loads [expr {$loads + [llength [$net getBTerms]]}]
        set driver [[$net getFirstOutput] getInst]
        if {$pin ne "" && ($loads > 1 || [[$driver getMaster] getName] in $scan_cells)} { return $pin }
        if {![is_repeater $driver]} { error "restitch: scan_out\[$index\] is driven by [$driver getName]" }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
}

# Take out repeaters whose output nothing reads any more
proc remove_dangling_buffers {} {
    global block
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![is_repeater $inst]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} { odb::dbNet_destroy $input }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Chains as they stand: head nets and tail pins
set repeater_cells [lsort -unique [lmap cell [get_lib_cells {*/BUF* */INV* */CKINV* */HB*}] { get_name $cell }]]
set chain_count [expr {$core_chains + 1}]
set head_nets {}
set tail_pins {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend head_nets [chain_head_net $index]
    lappend tail_pins [chain_tail_pin $index]
}

# Order each clock's flip-flops along its leaves, core flip-flops on chains 0 to 6
set core_flops [scan_flops_of clk]
set fabric_flops [scan_flops_of hclk]
set chains [chain_orders $core_flops 0 $core_chains $scan_skew_free $scan_skew_weight]
lappend chains {*}[chain_orders $fabric_flops $core_chains 1 $scan_skew_free $scan_skew_weight]
set domains [concat [lrepeat $core_chains $core_flops] [list $fabric_flops]]

# Unhook every scan input and chain tail, then wire the new order
foreach inst [concat $core_flops $fabric_flops] { [$inst findITerm SI] disconnect }
foreach pin $tail_pins { $pin disconnect }
set stitched 0
set hops 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [safe_tail [lindex $chains $index] [lindex $domains $index]]
    set previous [lindex $head_nets $index]
    set leaf ""
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne $leaf} { incr hops; set leaf $clock_net }
    }
    [lindex $tail_pins $index] connect $previous
    puts "restitch: chain $index, [llength $chain] flip-flops"
    incr stitched [llength $chain]
}
puts "restitch: [expr {$hops - $chain_count}] steps between clock leaves, [remove_dangling_buffers] repeaters left without loads removed"

set total 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $scan_cells} { incr total } }
if {$stitched != $total} { error "restitch: [expr {$total - $stitched}] scan flip-flops are on no chain" }
