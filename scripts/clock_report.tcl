# Clock tree and cell mix report

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(FLOW_STAGE)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/$stage/clock_report.rpt"}]

# Limits
# A register file clock pin must not be later than the register mean, where the early clock that
# its inputs' hold margin rests on is gone. It must not be more than 80 ps ahead, twice the 40 ps
# aim, because the paths into the macro give up that much setup beyond what the budget counts.
set macro_count 19
set ahead_min 0.0
set ahead_max 80.0
set clock_slew_limit 80.0
set slvt_limit 25.0

# Pin access of a trunk net: every wire or via below the trunk layers lies within 1 um of one of
# the net's pins, about four cell rows, which covers the via stack and a short jog at each pin.
set access_reach 1.0

# Open the design at the slow corner
puts "clock_report: reading $build/$stage/$design.odb at the slow corner"
open_design $stage
if {[info exists ::env(CLOCK_BREAK)]} {
    puts "clock_report: applying $::env(CLOCK_BREAK)"
    source $::env(CLOCK_BREAK)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them from placement before routing
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "clock_report: FAIL no parasitics at $spef"
        exit 1
    }
    puts "clock_report: reading parasitics from $spef"
    read_spef $spef
    set parasitics "extracted parasitics ([file tail $spef])"
} else {
    puts "clock_report: estimating parasitics from placement"
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

set lines {}
set failures 0

# Record one line of the report
proc item {kind name figure limit verdict} {
    lappend ::lines [format "%-7s %-34s %-64s %-26s %s" $kind $name $figure $limit $verdict]
    if {$verdict eq "FAIL"} { incr ::failures }
    if {$verdict eq "info"} {
        puts "clock_report: $kind $name: $figure"
    } elseif {$verdict eq "FAIL" || $kind in {macro slvt}} {
        puts "clock_report: $kind $name: $figure ($limit) $verdict"
    }
}

# Clock latency of a pin in ps, midway between early and late as the port budgets take it
proc latency {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Find the clock pin that a cell drives, and whether the cell is a buffer of the tree
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} { return $iterm }
    }
    return ""
}

proc is_tree_buffer {inst} {
    global buffer_masters
    set name [[$inst getMaster] getName]
    if {![info exists buffer_masters($name)]} {
        set buffer_masters($name) [get_property [lindex [get_lib_cells */$name] 0] is_buffer]
    }
    expr {$buffer_masters($name) && [clock_output $inst] ne ""}
}

# Collect each clock's nets from its port down through buffers and clock gates
set tree_nets {}
foreach clock {clk hclk} {
    set pending [list [[$block findBTerm $clock] getNet]]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $tree_nets $net]} continue
        dict set tree_nets $net $clock
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [clock_output [$iterm getInst]]
            if {$output ne ""} { lappend pending [$output getNet] }
        }
    }
    set clock_nets($clock) $nets
}
puts "clock_report: [llength $clock_nets(clk)] clk nets and [llength $clock_nets(hclk)] hclk nets"

# Measure insertion delay and skew over the registers of each clock
# Register files and clock gates are no registers of the tree, as for the port budgets.
puts "clock_report: measuring register clock latency"
foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        if {[clock_output $inst] ne ""} continue
        set time [latency $pin $clock]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        item clock $clock "no register clock pin reached" "-" FAIL
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    item clock "$clock insertion" [format "%.1f / %.1f / %.1f ps min/mean/max, %d registers" \
        $low $mean($clock) $high [llength $times]] "-" info
    item clock "$clock skew" [format "%.1f ps" [expr {$high - $low}]] "-" info
}

# Compare each register file's clock pins with the register mean of clk
puts "clock_report: measuring register file clock latency"
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != $macro_count} {
    item macro count "[llength $macros] register files" "$macro_count expected" FAIL
}
foreach macro $macros {
    set figures {}
    set verdict PASS
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {![sta::is_clock $pin]} continue
        set time [latency $pin clk]
        set name [[$iterm getMTerm] getName]
        if {$time eq "" || ![info exists mean(clk)]} {
            lappend figures "$name not timed"
            set verdict FAIL
            continue
        }
        set ahead [expr {$mean(clk) - $time}]
        lappend figures [format "%s %.1f ps, %.1f ps ahead" $name $time $ahead]
        if {$ahead < $ahead_min || $ahead > $ahead_max} { set verdict FAIL }
    }
    if {![llength $figures]} {
        lappend figures "no clock pin"
        set verdict FAIL
    }
    item macro [$macro getName] [join [lsort $figures] "; "] [format "%.0f to %.0f ps ahead" $ahead_min $ahead_max] $verdict
}

# Find the worst transition on every clock net
puts "clock_report: measuring clock net transition"
foreach clock {clk hclk} {
    set worst_slew 0.0
    set worst_net ""
    set failing 0
    foreach net $clock_nets($clock) {
        set pins [lmap iterm [$net getITerms] { sta::db_to_sta_pin $iterm }]
        foreach bterm [$net getBTerms] { lappend pins [sta::get_port_pin [get_ports [$bterm getName]]] }
        set slew [tcl::mathfunc::max 0.0 {*}[lmap pin $pins { get_property $pin slew_max }]]
        set verdict [expr {$slew > $clock_slew_limit ? "FAIL" : "PASS"}]
        if {$verdict eq "FAIL"} { incr failing }
        item slew [$net getName] [format "%.1f ps" $slew] [format "%.0f ps" $clock_slew_limit] $verdict
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_net [$net getName]
        }
    }
    puts [format "clock_report: %s worst clock transition %.1f ps on %s, %d of %d nets over %.0f ps" \
        $clock $worst_slew $worst_net $failing [llength $clock_nets($clock)] $clock_slew_limit]
}

# Check the routed layers of every trunk net, the nets whose loads are all tree buffers
puts "clock_report: reading trunk wires"
set tech [[ord::get_db] getTech]
set trunk_low [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set trunk_high [[$tech findLayer [lindex $clock_trunk_layers end]] getRoutingLevel]
set trunk_count 0
set trunk_failing 0
foreach net [dict keys $tree_nets] {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {![llength $loads]} continue
    if {[llength [lmap inst $loads { if {[is_tree_buffer $inst]} continue; set inst }]]} continue
    incr trunk_count
    set name [$net getName]
    set allowed [join $clock_trunk_layers " and "]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        item trunk $name "not routed" "$allowed" FAIL
        incr trunk_failing
        continue
    }

    # Pin boxes in um
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set boxes [lmap box $boxes { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} } }]

    # Walk the wire's segments and vias by layer
    set length [dict create]
    set low_length 0.0
    set reach 0.0
    set above 0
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
            set layer [[$shape getTechLayer] getName]
            set bottom [[$shape getTechLayer] getRoutingLevel]
            set top $bottom
            set span [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
            dict set length $layer [expr {[dict exists $length $layer] ? [dict get $length $layer] + $span : $span}]
        }
        if {$top > $trunk_high} { set above 1 }
        if {$bottom < $trunk_low} {
            set low_length [expr {$low_length + $span}]
            set x0 [expr {[$shape xMin] / $dbu}]
            set y0 [expr {[$shape yMin] / $dbu}]
            set x1 [expr {[$shape xMax] / $dbu}]
            set y1 [expr {[$shape yMax] / $dbu}]
            set nearest Inf
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                set nearest [expr {min($nearest, max(0.0, $bx0 - $x0, $x1 - $bx1, $by0 - $y0, $y1 - $by1))}]
            }
            set reach [expr {max($reach, $nearest)}]
        }
    }
    set figure [join [lmap {layer value} [lsort -stride 2 -index 0 $length] { format "%s %.1f" $layer $value }] ", "]
    append figure [format " um, below %s %.1f um up to %.2f um from a pin" [lindex $clock_trunk_layers 0] $low_length $reach]
    set verdict [expr {$above || $reach > $access_reach ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr trunk_failing }
    item trunk $name $figure [format "%s, access %.1f um" $allowed $access_reach] $verdict
}
puts "clock_report: $trunk_count trunk nets, $trunk_failing off their layers"
if {!$trunk_count} { item trunk count "no trunk net found" "-" FAIL }

# Count the share of SLVT cells among the standard cells with a function
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
item slvt cells [format "%.1f%%, %d of %d cells" $share $slvt $cells] [format "%.0f%% at most" $slvt_limit] \
    [expr {$share > $slvt_limit ? "FAIL" : "PASS"}]

# Write the report
set verdict [expr {$failures ? "FAIL" : "PASS"}]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "# $design, stage $stage, slow corner, $parasitics"
puts $channel "# Latency is taken midway between early and late arrival, with the derates."
puts $channel "# Transition is the worst edge on any pin of the net."
puts $channel [format "%-7s %-34s %-64s %-26s %s" kind item figure limit verdict]
puts $channel [join $lines \n]
puts $channel "clock_report: $verdict"
close $channel
puts "clock_report: wrote $report"
puts "clock_report: $failures failures"
puts "clock_report: $verdict"
if {$failures} { exit 1 }
