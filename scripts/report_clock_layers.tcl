# Clock trunk layer report

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set mode $::env(FLOW_MODE)
set report [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build/final/clock_layers_$mode.rpt"}]
file mkdir [file dirname $report]

# Pin access
# A wire below the trunk layers is pin access when it is at most 1 um long and lies within 1 um of one
# of the net's pins: the via stack from the pin and a jog of about four cell rows.
set access_length 1.0
set access_reach 1.0

# Open the routed design in the mode
# The layers come from the routed wires, so no parasitics are read.
puts "clock_layers: reading $build/final/$design.odb in mode $mode"
open_design final
if {[info exists ::env(REPORT_BREAK)]} {
    puts "clock_layers: applying $::env(REPORT_BREAK)"
    source $::env(REPORT_BREAK)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
set trunk_low [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set trunk_high [[$tech findLayer [lindex $clock_trunk_layers end]] getRoutingLevel]
set allowed [join $clock_trunk_layers " and "]

# Find the trunks, the clock nets of this mode whose loads are all tree buffers
set trunks {}
foreach net [$block getNets] {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} continue
    set tree 1
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] ni $clock_buffers || ![sta::is_clock [sta::db_to_sta_pin $iterm]]} {
            set tree 0
            break
        }
    }
    if {$tree} { lappend trunks $net }
}
puts "clock_layers: [llength $trunks] trunk nets in mode $mode"

set lines {}
set segment_lines {}
set failures 0
foreach net [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $trunks] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend lines [format "%-34s %-70s FAIL" $name "not routed"]
        puts "clock_layers: trunk $name: not routed FAIL"
        incr failures
        continue
    }

    # Pin boxes in um
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set boxes [lmap box $boxes { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} } }]

    # Walk the wire's segments and vias by layer
    set length [dict create]
    set low_segments 0
    set longest 0.0
    set farthest 0.0
    set bad 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getRoutingLevel]
            set top [[$via getTopLayer] getRoutingLevel]
            set span 0.0
        } else {
            set layer [[$shape getTechLayer] getName]
            set bottom [[$shape getTechLayer] getRoutingLevel]
            set top $bottom
            set span [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
            dict set length $layer [expr {[dict exists $length $layer] ? [dict get $length $layer] + $span : $span}]
        }
        if {$top > $trunk_high} { set bad 1 }
        if {$bottom >= $trunk_low} continue

        # Measure how far this piece below the trunk layers lies from the nearest pin
        set x0 [expr {[$shape xMin] / $dbu}]
        set y0 [expr {[$shape yMin] / $dbu}]
        set x1 [expr {[$shape xMax] / $dbu}]
        set y1 [expr {[$shape yMax] / $dbu}]
        set nearest Inf
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set nearest [expr {min($nearest, max(0.0, $bx0 - $x0, $x1 - $bx1, $by0 - $y0, $y1 - $by1))}]
        }
        set access [expr {$span <= $access_length && $nearest <= $access_reach}]
        if {!$access} { set bad 1 }
        if {$span > 0} {
            incr low_segments
            set longest [expr {max($longest, $span)}]
        }
        set farthest [expr {max($farthest, $nearest)}]
        lappend segment_lines [format "%-34s %-8s %7.2f %7.2f  (%.2f %.2f) %s" $name $layer $span $nearest $x0 $y0 \
            [expr {$access ? "access" : "FAIL"}]]
    }

    set figure [join [lmap {layer value} [lsort -stride 2 -index 0 $length] { format "%s %.1f" $layer $value }] ", "]
    append figure [format " um; %d segments below %s, longest %.2f um, up to %.2f um from a pin" \
        $low_segments [lindex $clock_trunk_layers 0] $longest $farthest]
    set verdict [expr {$bad ? "FAIL" : "PASS"}]
    if {$bad} {
        incr failures
        puts "clock_layers: trunk $name: $figure FAIL"
    }
    lappend lines [format "%-34s %-96s %s" $name $figure $verdict]
}
if {![llength $trunks]} {
    lappend lines "no trunk net found FAIL"
    puts "clock_layers: no trunk net found FAIL"
    incr failures
}
puts "clock_layers: [llength $trunks] trunk nets, $failures off $allowed beyond pin access"

# Write the report
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set channel [open $report w]
puts $channel "# $design, mode $mode, routed wires of every clock trunk (nets whose loads are all tree buffers)"
puts $channel "# Trunks belong on $allowed. Below [lindex $clock_trunk_layers 0], a segment is pin access when it is at most\
    $access_length um long and within $access_reach um of one of the net's pins."
puts $channel [format "%-34s %-96s %s" net "wire length by layer" verdict]
puts $channel [join $lines \n]
puts $channel "\n# Segments and vias below [lindex $clock_trunk_layers 0]: net, layer, length (um), distance from a pin (um), corner, verdict"
puts $channel [join $segment_lines \n]
puts $channel "clock_layers: $verdict"
close $channel
puts "clock_layers: wrote $report"
puts "clock_layers: $failures failures"
puts "clock_layers: $verdict"
if {$failures} { exit 1 }
