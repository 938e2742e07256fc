# Clock trees and hold

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_design place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Build both trees, each register file on a leaf buffer of its own
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none

# The register files stay on the leaves that the tree builder gave them, at about the register
# mean. Feeding their leaves from a net one stage earlier, as planned, was tried three ways: from
# the net above each leaf's parent (a whole macro row on one upper net, 100 ps of routed clock
# transition), with the clock pins themselves moved up (two 25 fF pins a macro, clocked up to 105 ps
# late), and from the nearest net that arrives one stage earlier (only 8 of 19 found one, and
# those nets reached 91 ps). Hold repair covers their inputs instead.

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

# Time against the built tree, with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair hold at both corners with the scan enable free, so that scan paths are repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then legalise
repair_timing -setup
detailed_placement
check_placement

# Report the register files' clock against the registers' mean at the slow corner
set mean [mean_clock_arrival clk slow]
set ahead {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene slow -digits 3 [sta::db_to_sta_pin [$macro findITerm rclk]] }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend ahead [expr {$mean - ($early + $late) / 2}]
    }
}
puts [format "cts: register files clocked %.0f to %.0f ps ahead of the register mean of %.0f ps" \
    [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$ahead] $mean]

save_design cts
write_def $build/cts/$design.def
write_verilog $build/cts/$design.v
