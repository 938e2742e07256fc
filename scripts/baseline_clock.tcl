# Register clock arrival at one corner

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set database $::env(BASELINE_DB)
set corner $::env(BASELINE_CORNER)
set spef $::env(BASELINE_SPEF)
set result $::env(BASELINE_RESULT)

# Open the database from its own folder, with the extracted parasitics
if {[file tail $database] ne "$design.odb" || ![file exists $database] || ![file exists $spef]} {
    puts "baseline: FAIL the $corner session needs $database, named $design.odb, and $spef"
    exit 1
}
set build [file dirname [file dirname $database]]
puts "baseline: $corner corner, reading $database"
open_design [file tail [file dirname $database]] $::env(BASELINE_SDC)
puts "baseline: $corner corner, reading [file tail $spef]"
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock arrival of a pin in ps, midway between early and late
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Measure each clock's registers, then the register files' clock pins
set lines {}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach clock [lsort [lmap item [all_clocks] { get_full_name $item }]] {
    puts "baseline: $corner corner, measuring the registers of $clock"
    set times(registers) {}
    set times(register_files) {}
    set untimed 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set time [arrival $pin $clock]
        if {$time eq ""} {
            incr untimed
        } else {
            lappend times(registers) $time
        }
    }
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || ![sta::is_clock [sta::db_to_sta_pin $iterm]]} continue
            set time [arrival [sta::db_to_sta_pin $iterm] $clock]
            if {$time ne ""} { lappend times(register_files) $time }
        }
    }
    foreach group {registers register_files} {
        set values $times($group)
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set figures [list arrival $clock $group [llength $values] \
            [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f $mean] [format %.2f [tcl::mathfunc::max {*}$values]]]
        lappend lines [join $figures \t]
        puts "baseline: $corner corner, $clock [string map {_ { }} $group]: [llength $values] pins, [join [lrange $figures 4 end] { / }] ps min/mean/max"
    }
    lappend lines [join [list untimed $clock $untimed] \t]
}

# List the drivers of the clock nets by net type
set drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend lines [join [list clock_driver [[$iterm getInst] getName]] \t]
            incr drivers
        }
    }
}
puts "baseline: $corner corner, $drivers cells drive clock nets"

# Write the figures
# The file appears only once whole, so that a session that stops leaves none.
set channel [open $result.new w]
puts $channel "# $design, $corner corner, [file tail $spef]"
puts $channel [join $lines \n]
close $channel
file rename -force $result.new $result
puts "baseline: $corner corner, wrote $result"
