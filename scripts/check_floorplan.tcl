# Floorplan and scan check

source [file join [file dirname [info script]] .. flow setup.tcl]
open_design $::env(FLOW_STAGE)
if {[info exists ::env(CHECK_BREAK)]} { source $::env(CHECK_BREAK) }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: FAIL $text"
        incr ::failures
    }
}

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}
}

# Targets of the specification
set target_utilization 0.48
set target_aspect 1.5
set target_keepout 15
set target_keepout_layers {M1 M2 M3 M4 M5}
set target_channel {4 5}
set target_chains 8
set target_sides {vrf_ left dc_ right seq_ top ptw_ bottom csr_ bottom scan_ bottom clk bottom hclk bottom rst_n bottom hresetn bottom}
set target_pin_layers {left {M4 M6} right {M4 M6} top {M5 M7} bottom {M5 M7}}
set target_supply_layer M9
set target_signal_layers M2-M7

# Check the flow's settings
check {$core_utilization == $target_utilization} "the flow sizes the core for $core_utilization, not $target_utilization"
check {$core_aspect == $target_aspect} "the flow's aspect is $core_aspect, not $target_aspect"
check {$keepout_size == $target_keepout} "the flow's keep-out is $keepout_size um, not $target_keepout"
check {$keepout_layers eq $target_keepout_layers} "the flow blocks $keepout_layers in the keep-out, not $target_keepout_layers"
check {$signal_layers eq $target_signal_layers} "the flow routes signals on $signal_layers, not $target_signal_layers"
check {$supply_pin_layer eq $target_supply_layer} "the flow puts supply pins on $supply_pin_layer, not $target_supply_layer"
check {$macro_channel eq $target_channel} "the flow's pin channels are $macro_channel um, not $target_channel"
check {$core_chains + 1 == $target_chains} "the flow stitches [expr {$core_chains + 1}] chains, not $target_chains"

# Check the core's shape and use
lassign [microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [microns [$block getDieArea]] die_lx die_ly die_ux die_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
check {abs($core_height / $core_width - $target_aspect) < 0.01} "the core is [format %.3f [expr {$core_height / $core_width}]] times as tall as wide"
# A frozen outline holds the planned use of the netlist it was sized for. A leaner netlist, such as
# one with clock gates, fills it less, so only the upper bound holds then.
if {[info exists core_outline]} {
    lassign $core_outline outline_width outline_height
    check {abs($core_width - $outline_width) < 1e-3 && abs($core_height - $outline_height) < 1e-3} \
        "the core is [format %.3f $core_width] x [format %.3f $core_height] um, not the frozen [format %.3f $outline_width] x [format %.3f $outline_height] um"
    check {$utilization <= $target_utilization + 0.12} \
        "utilisation is [format %.1f [expr {100 * $utilization}]]%, over the planned [expr {100 * $target_utilization}]% by more than 12%"
} else {
    check {$utilization >= $target_utilization - 0.005 && $utilization <= $target_utilization + 0.12} \
        "utilisation is [format %.1f [expr {100 * $utilization}]]%, not from the planned [expr {100 * $target_utilization}]%"
}
puts [format "check_floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f%%" \
    $core_width $core_height $die_ux $die_uy [expr {100 * $utilization}]]

# Check the keep-out: no cell, no pin, blocked for placement and below M6
set keepout [list [expr {$core_ux - $target_keepout}] [expr {$core_uy - $target_keepout}] $core_ux $core_uy]
lassign $keepout keepout_lx keepout_ly
foreach inst [$block getInsts] {
    check {![overlap [microns [$inst getBBox]] $keepout]} "[$inst getName] lies in the keep-out"
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers [microns [$blockage getBBox]] $keepout]} { set placement_blocked 1 }
}
check {$placement_blocked} "no placement blockage covers the keep-out"
foreach layer $target_keepout_layers {
    set routing_blocked 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [microns [$obstruction getBBox]] $keepout]} {
            set routing_blocked 1
        }
    }
    check {$routing_blocked} "no routing obstruction on $layer covers the keep-out"
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $target_keepout_layers} {
                check {![overlap [microns $box] $keepout]} "supply wire of [$net getName] on $layer in the keep-out"
            }
        }
    }
}

# Check pins: side by interface, layers by side, none on the keep-out's edges, supplies on M9
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [microns $box] x0 y0 x1 y1
            if {[$bterm getSigType] in {POWER GROUND}} {
                check {$layer eq $target_supply_layer} "supply pin $name on $layer"
                continue
            }
            set side [expr {$x0 <= $die_lx + 1e-3 ? "left" : $x1 >= $die_ux - 1e-3 ? "right" : $y0 <= $die_ly + 1e-3 ? "bottom" : "top"}]
            set wanted ""
            foreach {prefix edge} $target_sides { if {[string first $prefix $name] == 0} { set wanted $edge } }
            check {$side eq $wanted} "pin $name lies on the $side edge, not the $wanted"
            check {$layer in [dict get $target_pin_layers $side]} "pin $name is on $layer"
            check {!($side eq "top" && $x1 > $keepout_lx) && !($side eq "right" && $y1 > $keepout_ly)} "pin $name lies on the keep-out's edge"
        }
    }
}

# Check the macro rows: store buffer north, load buffer and TLB south, pins west with their channel
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    set name [string map {\\ {}} [$macro getName]]
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    set row [expr {[string match u_sb.* $name] ? "north" : [string match u_ldb.* $name] || [string match u_utlb.* $name] ? "south" : "none"}]
    check {$row ne "none"} "macro $name belongs to no row"
    if {$row eq "north"} {
        check {$y1 >= $core_uy - 0.5 && $x1 <= $keepout_lx} "macro $name is not in the north row west of the keep-out"
    } else {
        check {$y0 <= $core_ly + 0.5} "macro $name is not in the south row"
    }
    check {[$macro getOrient] in {R0 MX}} "macro $name is turned [$macro getOrient], so its pins leave the west side"
    set neighbour $core_lx
    foreach other $macros {
        lassign [microns [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other ne $macro && $ox1 <= $x0 + 1e-3 && $oy0 < $y1 && $y0 < $oy1} { set neighbour [expr {max($neighbour, $ox1)}] }
    }
    set channel [expr {$x0 - $neighbour}]
    check {$channel >= [lindex $target_channel 0] - 1e-3 && $channel <= [lindex $target_channel 1] + 0.06} \
        "macro $name has a [format %.2f $channel] um pin channel"
}
puts "check_floorplan: [llength $macros] macros"

# Follow a scan chain from a net through buffers to the next scan input or to the scan output port
proc next_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst; continue }
            set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
            set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[$inst getMaster] getType] eq "CORE"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

# A synchroniser's first stage takes its data from a reset input or from a flip-flop of the other clock
proc first_stage {inst domain} {
    foreach start [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only] {
        set name [get_full_name $start]
        if {[string first / $name] < 0} {
            if {$name in {rst_n hresetn}} { return 1 }
            continue
        }
        if {[lsearch -exact $domain [[sta::sta_to_db_pin $start] getInst]] < 0} { return 1 }
    }
    return 0
}

# Check the chains: eight, core flip-flops balanced on 0 to 6, fabric flip-flops on 7
set core_flops [lmap cell [all_registers -clock clk -cells -edge_triggered] { sta::sta_to_db_inst $cell }]
set fabric_flops [lmap cell [all_registers -clock hclk -cells -edge_triggered] { sta::sta_to_db_inst $cell }]
set scan_total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    check {![string match DFF* $master]} "[$inst getName] is no scan flip-flop"
    if {[string match SDFH* $master]} { incr scan_total }
}
set lengths {}
set chained 0
for {set index 0} {$index < $target_chains} {incr index} {
    set domain [expr {$index < $target_chains - 1 ? $core_flops : $fabric_flops}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set end ""
    set last ""
    while {$end eq ""} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            check 0 "chain $index forks or breaks after $length flip-flops"
            break
        }
        set link [lindex $links 0]
        if {[string match scan_out* $link]} { set end $link; break }
        check {[lsearch -exact $domain $link] >= 0} "chain $index holds [$link getName] of the other clock"
        incr length
        set last $link
        set net [[$link findITerm QN] getNet]
    }
    check {$end eq "scan_out\[$index\]"} "chain $index ends at '$end'"
    if {$last ne ""} {
        check {![first_stage $last $domain]} "chain $index ends on [$last getName], a synchroniser's first stage"
    }
    lappend lengths $length
    incr chained $length
}
set core_lengths [lrange $lengths 0 end-1]
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} "core chains are $core_lengths flip-flops long"
check {$chained == $scan_total} "$chained of $scan_total scan flip-flops are on chains"
puts "check_floorplan: chains of $lengths flip-flops"

# Check that scan_en reaches every scan flip-flop and clock gate through a tree of buffers
set reached [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SE"} { dict set reached [$inst getName] 1; continue }
        set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $inputs] == 1 && [llength $outputs] == 1} { lappend nets [[lindex $outputs 0] getNet] }
    }
}
set enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    incr enables
    check {[dict exists $reached [$inst getName]]} "[$inst getName] takes its scan enable from elsewhere"
}
puts "check_floorplan: scan_en reaches [dict size $reached] of $enables scan enables"

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
