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
set slvt_limit 25.0

# Open the design at the slow corner
puts "clock_report: reading $build/$stage/$design.odb at the slow corner"
open_design $stage
if {[info exists ::env(CLOCK_BREAK)]} {
    puts "clock_report: applying $::env(CLOCK_BREAK)"
    source $::env(CLOCK_BREAK)
}
set block [ord::get_db_block]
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

# Find the clock pin that a cell drives
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} { return $iterm }
    }
    return ""
}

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
    # Judge the skew where the release sets a limit on it
    set skew [expr {$high - $low}]
    if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
        item clock "$clock skew" [format "%.1f ps" $skew] "$::env(CLOCK_SKEW_LIMIT) ps at most" \
            [expr {$skew <= $::env(CLOCK_SKEW_LIMIT) ? "PASS" : "FAIL"}]
    } else {
        item clock "$clock skew" [format "%.1f ps" $skew] "-" info
    }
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
puts $channel [format "%-7s %-34s %-64s %-26s %s" kind item figure limit verdict]
puts $channel [join $lines \n]
puts $channel "clock_report: $verdict"
close $channel
puts "clock_report: wrote $report"
puts "clock_report: $failures failures"
puts "clock_report: $verdict"
if {$failures} { exit 1 }
