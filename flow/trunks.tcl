# Clock trunks back on their layers, on the routed database of the last repair

# Requirements, Targets: clock trunks, the nets above the leaf buffers, lie on M6 and M7 except for
# pin access. The router may still take a trunk below them away from its pins, for instance to
# change tracks through a via stack where the trunk's double spacing leaves no room on M6. This
# stage finds such trunks, takes their wires off and routes them again ahead of every other net,
# which then gives way to them, for up to three rounds. The wires of every other net stay unless
# the router moves them to make way. A trunk that is still off its layers after the last round is
# left for the clock layer report to judge.
set trunks_from [expr {[info exists ::env(TRUNKS_FROM)] ? $::env(TRUNKS_FROM) : "eco"}]
set trunks_to [expr {[info exists ::env(TRUNKS_TO)] ? $::env(TRUNKS_TO) : "trunks"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design $trunks_from
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set out $build/$trunks_to
file mkdir $out
puts "trunks: reading the $trunks_from stage"

# Pin access: a piece below the trunk layers at most this long (um) and this near one of the net's
# pins (um), the via stack from a pin and a short jog
set access_length 1.0
set access_reach 1.0

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
set trunk_low [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set trunk_high [[$tech findLayer [lindex $clock_trunk_layers end]] getRoutingLevel]

# The trunks: clock nets whose loads are all tree buffers, as the clock tree stage found them
proc trunk_nets {block} {
    global clock_buffers
    set trunks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
        if {![llength $loads]} continue
        if {[llength [lmap inst $loads { if {[[$inst getMaster] getName] in $clock_buffers} continue; set inst }]]} continue
        lappend trunks $net
    }
    return $trunks
}

# The farthest that a trunk's wire lies below its layers from its pins, in um, or -1 when it keeps to
# them; a wire above them or a net without wire counts as off its layers
proc off_layers {net} {
    global dbu trunk_low trunk_high access_length access_reach
    set wire [$net getWire]
    if {$wire eq "NULL"} { return Inf }
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set boxes [lmap box $boxes { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set worst -1
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set bottom [[$via getBottomLayer] getRoutingLevel]
            set top [[$via getTopLayer] getRoutingLevel]
            set span 0.0
        } else {
            set bottom [[$shape getTechLayer] getRoutingLevel]
            set top $bottom
            set span [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
        }
        if {$top > $trunk_high} { return Inf }
        if {$bottom >= $trunk_low} continue
        set nearest Inf
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set nearest [expr {min($nearest, max(0, $bx0 - [$shape xMin], [$shape xMax] - $bx1, \
                $by0 - [$shape yMin], [$shape yMax] - $by1) / $dbu)}]
        }
        if {$span > $access_length || $nearest > $access_reach} { set worst [expr {max($worst, $nearest)}] }
    }
    return $worst
}

proc off_layer_trunks {trunks} {
    set off {}
    foreach net $trunks {
        set reach [off_layers $net]
        if {$reach >= 0} {
            puts [format "trunks: %s leaves %s up to %.2f um from its pins" [$net getName] [join $::clock_trunk_layers " and "] $reach]
            lappend off $net
        }
    }
    return $off
}

set trunks [trunk_nets $block]
set off [off_layer_trunks $trunks]
puts "trunks: [llength $off] of [llength $trunks] trunk nets off [join $clock_trunk_layers " and "] beyond pin access"
save_design $trunks_to

lassign [split $signal_layers -] bottom_layer top_layer
set last_round 3
for {set round 1} {[llength $off] && $round <= $last_round} {incr round} {
    set names [lmap net $off { $net getName }]
    puts "trunks: round $round routes [join $names { }] again, first"
    global_route -start_incremental
    foreach net $off { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    route_nets_first $names -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
    puts "trunks: round $round: [mend_route_markers] router markers left"
    set off [off_layer_trunks $trunks]
    puts "trunks: round $round: [llength $off] trunk nets off their layers"
}
if {[llength $off]} {
    puts "trunks: [llength $off] trunk nets are still off their layers after round $last_round: the clock layer report judges them"
}
end_run_checks {placement power_grid routed}
save_design $trunks_to
