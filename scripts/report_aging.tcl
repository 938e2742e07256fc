# Aging report

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set mode $::env(FLOW_MODE)
set spef $::env(REPORT_SPEF)
set report [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build/final/aging_$mode.rpt"}]
set scratch [file dirname $report]
file mkdir $scratch

# Specified OCV, typical-only and aging derates
set ocv 0.05
set typical_only 0.10
set aging 1.05
set register_files {fakeregfile_64x64 fakeregfile_32x46}

set lines {}
set failures 0

# Record one line of the report
proc item {kind name figure limit verdict} {
    lappend ::lines [format "%-8s %-30s %-62s %-22s %s" $kind $name $figure $limit $verdict]
    if {$verdict eq "FAIL"} { incr ::failures }
    puts "aging: $kind $name: $figure[expr {$limit eq "-" ? "" : " ($limit)"}] $verdict"
}

# Open the routed design in the mode, both corners loaded
puts "aging: reading $build/final/$design.odb in mode $mode, slow and fast corners"
open_design final
if {![file exists $spef]} {
    puts "aging: FAIL no parasitics at $spef"
    exit 1
}
foreach corner $corners {
    puts "aging: reading parasitics for the $corner corner from $spef"
    read_spef -corner $corner $spef
}

# Take the port budgets on the extracted wires, as the routed timing report does, in a fresh mode
# with its parasitics read again
set_mode ${mode}_extracted
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $spef }
if {[info exists ::env(REPORT_BREAK)]} {
    puts "aging: applying $::env(REPORT_BREAK)"
    source $::env(REPORT_BREAK)
}

# Refuse generated clocks, whose latency mixes the corners of one session
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        item clock [get_name $clock] "generated clock, corners would mix" "none" FAIL
    }
}

# Read back the derates in force from the timer's constraints
write_sdc $scratch/aging_$mode.sdc
set derates [dict create]
set unread {}
set channel [open $scratch/aging_$mode.sdc]
while {[gets $channel line] >= 0} {
    if {![string match set_timing_derate* $line]} continue
    if {![regexp {^set_timing_derate\s+(.*?)\s+([0-9.]+)\s*(\[get_lib_cells \{([^\}]*)\}\])?\s*$} $line -> options value - cells]
        || "-cell_check" in $options} {
        lappend unread $line
        continue
    }
    set side [expr {"-early" in $options ? "early" : "late"}]
    set kinds [expr {"-cell_delay" in $options ? "cell" : "-net_delay" in $options ? "net" : "cell net"}]
    set paths [expr {"-clock" in $options ? "clock" : "-data" in $options ? "data" : "clock data"}]
    set target [expr {$cells eq "" ? "design" : [lindex [split $cells /] end]}]

    # Keep the looser value where the slow and fast copies of a library differ
    foreach kind $kinds {
        foreach path $paths {
            if {[dict exists $derates $target $kind $side $path]} {
                set other [dict get $derates $target $kind $side $path]
                set value [expr {$side eq "early" ? max($value, $other) : min($value, $other)}]
            }
            dict set derates $target $kind $side $path $value
        }
    }
}
close $channel
foreach line $unread { item derate unread $line "a design or library cell derate" FAIL }

# Look up one derate, 1.0 where none is set
proc derate {target kind side path} {
    if {[dict exists $::derates $target $kind $side $path]} { return [dict get $::derates $target $kind $side $path] }
    if {$target ne "design"} { return [derate design $kind $side $path] }
    return 1.0
}

# Check each derate against OCV and aging
set cell_late [expr {(1 + $ocv) * $aging}]
set file_late [expr {(1 + $typical_only) * $aging}]
foreach {target kind side path limit} [list \
    design cell early clock [expr {1 - $ocv}] design cell early data [expr {1 - $ocv}] \
    design cell late clock $cell_late design cell late data $cell_late \
    design net early clock [expr {1 - $ocv}] design net early data [expr {1 - $ocv}] \
    design net late clock [expr {1 + $ocv}] design net late data [expr {1 + $ocv}]] {
    set value [derate $target $kind $side $path]
    set loose [expr {$side eq "early" ? $value > $limit + 1e-6 : $value < $limit - 1e-6}]
    item derate "${kind}s $side $path" [format %.4f $value] [format "%s %.4f" [expr {$side eq "early" ? "at most" : "at least"}] $limit] \
        [expr {$loose ? "FAIL" : "PASS"}]
}
foreach cell $register_files {
    set early [derate $cell cell early data]
    set late [derate $cell cell late data]
    set loose [expr {$early > 1 - $typical_only + 1e-6 || $late < $file_late - 1e-6}]
    item derate "$cell cells" [format "early %.4f, late %.4f" $early $late] \
        [format "early at most %.2f, late at least %.4f" [expr {1 - $typical_only}] $file_late] [expr {$loose ? "FAIL" : "PASS"}]
}

# Quote the grade's summary, which must cover every library loaded
set grade_log [expr {[info exists ::env(REPORT_GRADE_LOG)] ? $::env(REPORT_GRADE_LOG) : "$build/kit/grade.log"}]
set grade_lines {}
if {![file exists $grade_log]} {
    item grade log "missing $grade_log" "present" FAIL
} else {
    set channel [open $grade_log]
    set graded [dict create]
    set tightened 0
    set unparsed 0
    while {[gets $channel line] >= 0} {
        lappend grade_lines $line
        if {[regexp {^apply_grade: (\S+), (slow|fast) corner: (\d+) limits tightened(, typical view)?$} $line -> name corner count]} {
            dict set graded $corner $name $count
            incr tightened $count
        } else {
            incr unparsed
        }
    }
    close $channel
    set missing {}
    foreach {corner variable} {slow FLOW_LIBERTY fast FLOW_FAST_LIBERTY} {
        foreach library $::env($variable) {
            set name [file rootname [file tail $library]]
            if {![dict exists $graded $corner $name]} { lappend missing "$corner $name" }
        }
    }
    set libraries [expr {[dict exists $graded slow] ? [dict size [dict get $graded slow]] : 0}]
    incr libraries [expr {[dict exists $graded fast] ? [dict size [dict get $graded fast]] : 0}]
    set verdict [expr {$unparsed || [llength $missing] || !$libraries ? "FAIL" : "PASS"}]
    set figure "$libraries libraries graded, $tightened transition limits tightened"
    if {$unparsed} { append figure ", $unparsed lines unread" }
    if {[llength $missing]} { append figure ", not graded: [join [lrange $missing 0 2] {, }]" }
    item grade kit $figure "every library loaded" $verdict
}

# Measure the worst slack of each check, overall and by capture clock
# Setup is judged at SS, hold at SS and FF, each corner by its own libraries and parasitics.
set checks {setup max slow hold min slow hold min fast}
set clocks {clk hclk}
proc measure {state} {
    global checks clocks figures
    foreach {check delay corner} $checks {
        set figures($state,$check,$corner,all) [worst_slack -$delay -corner $corner]
        foreach clock $clocks {
            set path [lindex [find_timing_paths -path_delay $delay -path_group $clock -scenes $corner -group_path_count 1] 0]
            set figures($state,$check,$corner,$clock) [expr {$path eq "" ? "" : [get_property $path slack]}]
            set figures($state,$check,$corner,$clock,path) [expr {$path eq "" ? "" : \
                "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"}]
        }
    }
}
puts "aging: timing with the derates in force"
measure aged

# Write the worst paths of each clock with the aging derate
set paths_file $scratch/aging_${mode}_paths.rpt
set channel [open $paths_file w]
puts $channel "# $design, mode $mode, worst paths with the derates in force"
close $channel
foreach {check delay corner} $checks {
    foreach clock $clocks {
        set channel [open $paths_file a]
        puts $channel "\n# $check, $clock, [expr {$corner eq "slow" ? "SS" : "FF"}] corner"
        close $channel
        report_checks -path_delay $delay -path_group $clock -scenes $corner -group_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths_file
    }
}

# Take the aging off the capture clock's cells, the only late cell delays that a hold check reads
set clock_late [derate design cell late clock]
set_timing_derate -late -clock -cell_delay [expr {$clock_late / $aging}]
puts [format "aging: timing hold with clock cells late at %.4f" [expr {$clock_late / $aging}]]
measure hold_unaged

# Take it off every cell for setup, the register files included
set data_late [derate design cell late data]
set_timing_derate -late -data -cell_delay [expr {$data_late / $aging}]
foreach cell $register_files {
    set_timing_derate -late -cell_delay [expr {[derate $cell cell late data] / $aging}] [get_lib_cells */$cell]
}
puts [format "aging: timing setup with cells late at %.4f, register files at %.4f" \
    [expr {$data_late / $aging}] [expr {[derate [lindex $register_files 0] cell late data] / $aging}]]
measure setup_unaged

# Judge the aged slacks, with the figure without aging beside each
foreach {check delay corner} $checks {
    set unaged [expr {$check eq "setup" ? "setup_unaged" : "hold_unaged"}]
    set corner_name [expr {$corner eq "slow" ? "SS" : "FF"}]
    foreach clock [concat all $clocks] {
        set slack $figures(aged,$check,$corner,$clock)
        set without $figures($unaged,$check,$corner,$clock)
        if {$slack eq "" || $without eq ""} {
            item $check "$corner_name $clock" "no path" "timed" FAIL
            continue
        }
        set figure [format "%.1f ps aged, %.1f ps without aging" $slack $without]
        if {$clock ne "all"} { append figure ", $figures(aged,$check,$corner,$clock,path)" }
        item $check "$corner_name $clock" $figure "0 ps or more" [expr {$slack < 0 ? "FAIL" : "PASS"}]
    }
}

# Write the report
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set channel [open $report w]
puts $channel "# $design, mode $mode, routed with extracted parasitics ([file tail $spef]) at SS and FF"
puts $channel "# Derates are read back from the timer. Without aging, late cell derates are divided by $aging:"
puts $channel "# on the capture clock's cells for hold, and on every cell and register file for setup."
puts $channel "# Slack of a clock is that of its own path group. Worst paths: [file tail $paths_file]"
puts $channel [format "%-8s %-30s %-62s %-22s %s" kind item figure limit verdict]
puts $channel [join $lines \n]
puts $channel "\n# Grade summary ($grade_log)"
puts $channel [join $grade_lines \n]
puts $channel "aging: $verdict"
close $channel
puts "aging: wrote $report"
puts "aging: $failures failures"
puts "aging: $verdict"
if {$failures} { exit 1 }
