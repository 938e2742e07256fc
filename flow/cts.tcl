# Clock trees and hold

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_design place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the register files off the clock before the tree is built
# The tree builder would balance them with the registers. They get branches of their own below,
# which clock them about 40 ps ahead of the register mean, so that the hold margin of their inputs
# comes from the clock rather than from hold buffers.
set macro_clock_pins {rclk wclk}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    foreach pin $macro_clock_pins { [$macro findITerm $pin] disconnect }
}
puts "cts: [llength $macros] register files taken off the clock for their own branches"

# Build both trees, with the clock gate sizes that the settings leave the tree builder
if {[llength $tree_gate_dont_use]} { set_dont_use $tree_gate_dont_use }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none
if {[llength $tree_gate_dont_use]} {
    unset_dont_use $tree_gate_dont_use
    set_dont_use $dont_use
}
set_propagated_clock [all_clocks]
set gate_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} { set gate_area [expr {$gate_area + [$master getWidth] * [$master getHeight]}] }
}
puts [format "cts: clock gates of %.1f um2 after the tree" [expr {$gate_area / [$block getDbUnitsPerMicron] ** 2}]]

# Late clock arrival of a pin at the slow corner, in ps
proc clock_arrival {iterm} { pin_arrival [sta::db_to_sta_pin $iterm] }
proc pin_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

# Mean clock arrival of the registers of clk, clock gates and register files aside
proc register_mean {} {
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set time [pin_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    expr {[tcl::mathfunc::sum {*}$times] / [llength $times]}
}
proc tcl::mathfunc::sum {args} { tcl::mathop::+ {*}$args }

source [file join [file dirname [info script]] regfile_branches.tcl]

# Route the trunks, the nets between tree buffers, on M6 and M7 at double spacing
# The width stays the layer's own: the kit has no via as wide as a doubled M6 or M7 wire, so the
# router would taper every doubled trunk at its cuts.
lassign $clock_trunk_layers trunk_low trunk_high
regexp {\d+} $trunk_low low
regexp {\d+} $trunk_high high
set trunk_rule [list M1:M[expr {$low - 1}] *1 $trunk_low:$trunk_high *2 M[expr {$high + 1}]:Pad *1]
create_ndr -name clock_trunk -width {M1:Pad *1} -spacing $trunk_rule
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {![llength $loads]} continue
    if {[llength [lmap inst $loads { if {[[$inst getMaster] getName] in $clock_buffers} continue; set inst }]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    route_net_on_layers [$net getName] $trunk_low-$trunk_high
    incr trunks
}
puts "cts: $trunks trunk nets on $trunk_low and $trunk_high"

# Stitch the chains again along the clock leaves, so that shift paths see little skew
if {$scan_order eq "clock"} {
    source [file join [file dirname [info script]] restitch.tcl]
    estimate_parasitics -placement
    repair_design
}

# Time against the built tree, with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair hold at both corners, with the scan enable free where the settings ask, so that scan
# paths are repaired too
if {$hold_frees_scan_enable} { unset_case_analysis [get_ports scan_en] }
repair_hold
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then legalise
repair_timing -setup
if {[llength $power_recovery]} {
    repair_timing {*}$power_recovery
    if {$hold_frees_scan_enable} { unset_case_analysis [get_ports scan_en] }
    repair_hold
    set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement

# Report the register files' clock against the registers' mean at the slow corner
set mean [register_mean]
set ahead [lmap macro $macros { expr {$mean - [clock_arrival [$macro findITerm rclk]]} }]
puts [format "cts: register files clocked %.0f to %.0f ps ahead of the register mean of %.0f ps" \
    [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$ahead] $mean]

save_design cts
write_def $build/cts/$design.def
write_verilog $build/cts/$design.v
