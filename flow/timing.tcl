# Timing of a saved stage in one mode

set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)

# Time hold at the fast corner too once the tree is built
if {$stage ni {global place}} {
    set corners {slow fast}
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
open_design $stage

# Take the extracted parasitics of the routed design, else estimate them from placement
if {$stage eq "final"} {
    foreach corner $corners { read_spef -corner $corner $build/final/${design}_final.spef }

    # Take the port budgets on the extracted wires, in a fresh mode with its parasitics read again
    set_mode ${mode}_extracted
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner $corner $build/final/${design}_final.spef }
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
set report $build/$stage/timing_$mode.rpt

# Summarise setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "timing: %s %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $stage $mode $setup $tns $hold]

# Count the pins over the slew and load limits, which routing can raise after the last repair
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "timing: $stage $mode: $slew_violations pins over the slew limit, $cap_violations over the load limit"

# Find the worst setup path ending in each unit
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    if {[string first / $name] < 0} { return ports }
    return top
}

set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set unit [unit_of [get_property $path_end endpoint]]
    if {[dict exists $worst $unit]} continue
    dict set worst $unit [list [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Write the report
set channel [open $report w]
puts $channel "# $stage, mode $mode, [expr {[info exists corners] ? "setup and hold at the slow and fast corners, propagated clocks" : "slow corner, ideal clocks"}], $parasitics"
puts $channel [format "setup_worst_slack_ps %.1f\nsetup_tns_ps %.1f\nhold_worst_slack_ps %.1f" $setup $tns $hold]
puts $channel "slew_violations $slew_violations\ncapacitance_violations $cap_violations"
puts $channel "\n# Worst setup path by unit: slack (ps), start, end"
dict for {unit figures} $worst {
    lassign $figures slack start end
    puts $channel [format "%-14s %9.1f  %s -> %s" $unit $slack $start $end]
}
close $channel
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
check_setup -verbose -unconstrained_endpoints >> $report
if {[info exists corners]} { report_clock_skew >> $report }
report_check_types -max_slew -max_capacitance -violators >> $report
puts "timing: wrote $report"
