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

# Build both trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none
set_propagated_clock [all_clocks]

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

# Place a clock buffer by its lower left corner, in microns
proc place_clock_buffer {name master x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net_create {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Find a macro clock pin's position, in microns
proc pin_position {macro pin} {
    global dbu
    set box [[$macro findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Register-file branches
# Each macro row is split into a west and an east segment of four or five macros. A segment driver
# in the pin channel of its middle macro drives a trunk along the row on M6 and M7, and each macro
# has a leaf buffer of its own in its pin channel, driving both clock pins (50 fF). The segment
# driver's input is tapped from the register tree at the net that puts the macros nearest the aim.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro_ahead_aim 40.0
set leaf_buffer BUFx12_ASAP7_75t_L
set segment_buffer BUFx12_ASAP7_75t_L
set segments {}
foreach row [lsort -unique [lmap macro $macros { [$macro getBBox] yMin }]] {
    set members [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
        [lmap macro $macros { if {[[$macro getBBox] yMin] == $row} { set macro } else continue }]]
    set half [expr {([llength $members] + 1) / 2}]
    lappend segments [lrange $members 0 $half-1] [lrange $members $half end]
}

set index 0
set segment_drivers {}
foreach segment $segments {
    set trunk [clock_net_create clknet_regfile_$index]
    foreach macro $segment {
        lassign [pin_position $macro rclk] x y
        set leaf [place_clock_buffer clkbuf_regfile_leaf_${index}_[lsearch $segment $macro] $leaf_buffer [expr {$x - 1.5}] [expr {$y - 0.27}]]
        set leaf_net [clock_net_create [$leaf getName]_net]
        [$leaf findITerm A] connect $trunk
        [$leaf findITerm Y] connect $leaf_net
        foreach pin $macro_clock_pins { [$macro findITerm $pin] connect $leaf_net }
    }
    set middle [lindex $segment [expr {[llength $segment] / 2}]]
    lassign [pin_position $middle rclk] x y
    set driver [place_clock_buffer clkbuf_regfile_segment_$index $segment_buffer [expr {$x - 3.0}] [expr {$y - 2.7}]]
    [$driver findITerm Y] connect $trunk
    lappend segment_drivers $driver
    incr index
}
detailed_placement

# Candidate taps: nets of the register tree that feed only tree buffers
proc tap_candidates {} {
    global block
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clknet_regfile* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
        if {[llength [lmap inst $loads { if {[string match clkbuf_* [$inst getName]]} continue; set inst }]]} continue
        set time [clock_arrival $driver]
        if {$time eq ""} continue
        lappend candidates [list $net $time [$driver getInst]]
    }
    return $candidates
}

# Distance between two instances' origins, in microns
proc distance {a b} {
    global dbu
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / $dbu}
}

# Tap each segment in two passes: first with an assumed branch delay of two buffer stages, then
# with the branch delay measured on the first tap
# Each micron of tap wire counts as 0.2 ps, so that a nearer net wins between two of equal arrival.
estimate_parasitics -placement
set mean [register_mean]
set aim [expr {$mean - $macro_ahead_aim}]
set branch_delay [lrepeat [llength $segments] 100.0]
foreach pass {1 2} {
    set candidates [tap_candidates]
    foreach driver $segment_drivers segment $segments delay $branch_delay {
        set best ""
        foreach candidate $candidates {
            lassign $candidate net time source
            set cost [expr {abs($time + $delay - $aim) + 0.2 * [distance $source $driver]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time] }
        }
        set input [$driver findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $best 1]
    }
    estimate_parasitics -placement
    set branch_delay {}
    foreach driver $segment_drivers segment $segments {
        set tap [clock_arrival [[[$driver findITerm A] getNet] getFirstOutput]]
        set times [lmap macro $segment { clock_arrival [$macro findITerm rclk] }]
        lappend branch_delay [expr {[tcl::mathfunc::sum {*}$times] / [llength $times] - $tap}]
        puts [format "cts: pass %d, segment %s from %s at %.1f ps, register files %.1f to %.1f ps ahead of the mean %.1f ps" \
            $pass [$driver getName] [[[$driver findITerm A] getNet] getName] $tap \
            [expr {$mean - [tcl::mathfunc::max {*}$times]}] [expr {$mean - [tcl::mathfunc::min {*}$times]}] $mean]
    }
}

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
set mean [register_mean]
set ahead [lmap macro $macros { expr {$mean - [clock_arrival [$macro findITerm rclk]]} }]
puts [format "cts: register files clocked %.0f to %.0f ps ahead of the register mean of %.0f ps" \
    [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$ahead] $mean]

save_design cts
write_def $build/cts/$design.def
write_verilog $build/cts/$design.v
