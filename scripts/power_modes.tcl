# Power of a mode at the typical corner

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set mode $::env(FLOW_MODE)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)

# Open the routed design in the mode with its extracted parasitics
puts "power_modes: reading $build/final/$design.odb in mode $mode at the typical corner"
open_design final
if {![file exists $spef]} {
    puts "power_modes: FAIL no parasitics at $spef"
    exit 1
}
read_spef $spef
set_propagated_clock [all_clocks]

# Give every input and every register output the same toggle rate per clock of the mode
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power
