# Clock transition report

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set mode $::env(FLOW_MODE)
set spef $::env(REPORT_SPEF)
set report [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build/final/transition_$mode.rpt"}]
file mkdir [file dirname $report]

# Limit of the specification for clock nets at SS, in ps
# Data nets are left to sign-off's electrical check, which judges every pin's slew against the
# constraints' 150 ps and reports its worst pin by corner and mode.
set clock_limit 80.0
set listed 20
set data_judge "data nets: judged at 150 ps by sign-off's electrical check (slew), not here"

# Open the routed design in the mode at the slow corner alone
puts "transition: reading $build/final/$design.odb in mode $mode at the slow corner"
open_design final
if {![file exists $spef]} {
    puts "transition: FAIL no parasitics at $spef"
    exit 1
}
puts "transition: reading parasitics from $spef"
read_spef $spef
if {[info exists ::env(REPORT_BREAK)]} {
    puts "transition: applying $::env(REPORT_BREAK)"
    source $::env(REPORT_BREAK)
}
set_propagated_clock [all_clocks]
puts "transition: $data_judge"

# Collect the worst edge of every pin and port of the clock network
puts "transition: measuring every clock pin"
set pins [get_pins -hierarchical *]
foreach port [get_ports *] { lappend pins [sta::get_port_pin $port] }
set measured {}
foreach pin $pins {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0} continue
    lappend measured [list $slew $pin]
}

set lines [list "$data_judge"]
set failures 0
set sorted [lsort -real -decreasing -index 0 $measured]
if {![llength $sorted]} {
    lappend lines "clock: no pin with a transition"
    puts "transition: clock: no pin with a transition FAIL"
    incr failures
} else {
    # Worst pin and its net
    lassign [lindex $sorted 0] worst pin
    set net [get_full_name [get_nets -of_objects $pin]]
    puts [format "transition: clock worst %.1f ps at %s on net %s" $worst [get_full_name $pin] $net]

    # Pins over the limit, each one a failure
    set over [lmap entry $sorted { if {[lindex $entry 0] > $clock_limit} { set entry } else break }]
    set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
    if {[llength $over]} { incr failures }
    set summary [format "clock pins over %.0f ps: %d of %d" $clock_limit [llength $over] [llength $sorted]]
    puts "transition: $summary (none allowed) $verdict"
    foreach entry [lrange $over 0 [expr {$listed - 1}]] {
        lassign $entry slew pin
        puts [format "transition: clock pin %s (net %s): %.1f ps (%.0f ps) FAIL" [get_full_name $pin] \
            [get_full_name [get_nets -of_objects $pin]] $slew $clock_limit]
    }

    # List the summary, then every pin over the limit or else the worst few
    lappend lines [format "clock worst: %.1f ps at %s, net %s" $worst [get_full_name $pin] $net]
    lappend lines "$summary, $verdict"
    foreach entry [expr {[llength $over] ? $over : [lrange $sorted 0 [expr {$listed - 1}]]}] {
        lassign $entry slew pin
        lappend lines [format "  %8.1f  %-60s %s" $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
}

# Write the report
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set channel [open $report w]
puts $channel "# $design, mode $mode, SS corner, routed with extracted parasitics ([file tail $spef])"
puts $channel "# Transition is the worst edge at each pin of the clock network in this mode, in ps."
puts $channel "# Pins over the limit are listed in full, otherwise the $listed worst: slew, pin, net."
puts $channel [join $lines \n]
puts $channel "transition: $verdict"
close $channel
puts "transition: wrote $report"
puts "transition: $failures failures"
puts "transition: $verdict"
if {$failures} { exit 1 }
