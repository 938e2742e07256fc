# Register-file clock figures at one corner

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(FLOW_STAGE)
set corner $::env(MACRO_CORNER)
set spef $::env(MACRO_SPEF)
set report $::env(MACRO_REPORT)

# Open the routed design with its extracted parasitics
puts "macro_clock: reading $build/$stage/$design.odb at the $corner corner"
open_design $stage
if {![file exists $spef]} {
    puts "macro_clock: FAIL no parasitics at $spef"
    exit 1
}
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set lines {}

# Clock latency of a pin, midway between early and late
proc latency {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

# Measure the register mean of clk, register files and clock gates aside
puts "macro_clock: measuring register clock latency"
set times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set time [latency $pin]
    if {$time ne ""} { lappend times $time }
}
if {![llength $times]} {
    puts "macro_clock: FAIL no register clock latency"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
lappend lines [format "register_mean_ps %.1f (%d registers)" $mean [llength $times]]

# Measure each register file's clock pins against it
set aheads {}
foreach macro $macros {
    foreach pin {rclk wclk} {
        set time [latency [sta::db_to_sta_pin [$macro findITerm $pin]]]
        if {$time eq ""} {
            puts "macro_clock: FAIL [$macro getName]/$pin has no clock"
            exit 1
        }
        set ahead [expr {$mean - $time}]
        lappend aheads $ahead
        lappend lines [format "ahead_ps %-40s %-4s %6.1f" [$macro getName] $pin $ahead]
    }
}
set late [llength [lmap ahead $aheads { if {$ahead < 0} { set ahead } else continue }]]
lappend lines [format "ahead_range_ps %.1f %.1f (%d of %d pins after the mean)" \
    [tcl::mathfunc::min {*}$aheads] [tcl::mathfunc::max {*}$aheads] $late [llength $aheads]]

# Find the worst transition on the clock nets
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {$slew ne "" && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
    }
}
lappend lines [format "clock_transition_worst_ps %.1f at %s" $worst $worst_pin]

# Count the hold buffers in series ahead of each register-file input
# A hold buffer is one that hold repair inserted, which names it hold<N>.
set hold_buffers 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
            incr hold_buffers
            set input [lindex [lmap term [[$driver getInst] getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
            set driver [[$input getNet] getFirstOutput]
        }
    }
}
lappend lines "hold_buffers_on_register_file_inputs $hold_buffers"
set all_hold [llength [lmap inst [$block getInsts] { if {[string match hold* [$inst getName]]} { set inst } else continue }]]
lappend lines "hold_buffers_in_the_design $all_hold"

# Report the worst read and write paths of the register files at the slow corner, and the worst
# hold path into them at the fast one
set macro_cells [lmap macro $macros { get_cells [$macro getName] }]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set data_inputs [lmap pin $macro_inputs { if {[get_property $pin name] in {rclk wclk}} continue; set pin }]
set checks [expr {$corner eq "slow" ? {read -from max write -to max} : {hold -to min}}]
foreach {kind option delay} $checks {
    set targets [expr {$kind eq "read" ? $macro_cells : $data_inputs}]
    set paths [find_timing_paths $option $targets -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "macro_clock: FAIL no $kind path of the register files"
        exit 1
    }
    set path [lindex $paths 0]
    lappend lines [format "%s_worst_slack_ps %.1f %s -> %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write the report
set channel [open $report w]
puts $channel "# Register-file clocks, $stage, $corner corner, [file tail $spef]"
foreach line $lines { puts $channel $line }
close $channel
foreach line $lines { if {![string match ahead_ps* $line]} { puts "macro_clock: $corner $line" } }
puts "macro_clock: wrote $report"
