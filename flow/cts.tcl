# Clock trees and hold

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_design place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Price clock wires as the trunk layers carry them
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# Build both trees, each register file on a leaf buffer of its own
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none

# Find the cell that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# Clock the register files one buffer stage ahead of the registers
# Their inputs need 50 ps of hold against a flip-flop's 40 ps clock-to-output at FF, so each macro's
# leaf buffer takes its input from the net above its parent.
set lifted 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set leaf [driver_of [[$macro findITerm rclk] getNet]]
    set leaf_input [lindex [lmap iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set parent [driver_of [$leaf_input getNet]]
    if {$parent eq "" || [[$parent getMaster] getName] ni $clock_buffers} continue
    set parent_input [lindex [lmap iterm [$parent getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    $leaf_input disconnect
    $leaf_input connect [$parent_input getNet]
    incr lifted
}
puts "cts: $lifted register files lifted one stage"

# Route the trunks, the nets between tree buffers, on M6 and M7 at double width and spacing
lassign $clock_trunk_layers trunk_low trunk_high
regexp {\d+} $trunk_low low
regexp {\d+} $trunk_high high
set trunk_rule [list M1:M[expr {$low - 1}] *1 $trunk_low:$trunk_high *2 M[expr {$high + 1}]:Pad *1]
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {![llength $loads]} continue
    if {[llength [lmap inst $loads { if {[[$inst getMaster] getName] in $clock_buffers} continue; set inst }]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_low-$trunk_high [get_nets [$net getName]]
    incr trunks
}
puts "cts: $trunks trunk nets on $trunk_low and $trunk_high"

# Time against the built tree, with the port budgets at the registers' mean arrival
set ::clock_tree_built 1

# Repair hold in scan shift first, where every port has a budget, the resets included
read_sdc $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold

# Then in functional mode with the scan enable free, so that scan paths at the core clock are repaired too
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
repair_timing -hold
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then legalise
repair_timing -setup
detailed_placement
check_placement

save_design cts
write_def $build/cts/$design.def
write_verilog $build/cts/$design.v
