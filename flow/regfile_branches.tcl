# Register-file clock branches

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
set channel_places {}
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
    lappend channel_places [$driver getLocation]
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

# Distance from an instance's origin to a place, in microns
proc distance_to {inst place} {
    global dbu
    lassign [$inst getLocation] ax ay
    lassign $place bx by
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
    foreach driver $segment_drivers delay $branch_delay channel $channel_places {
        set best ""
        foreach candidate $candidates {
            lassign $candidate net time source
            set cost [expr {abs($time + $delay - $aim) + 0.2 * [distance_to $source $channel]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time $source] }
        }
        set input [$driver findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $best 1]
        lassign [[lindex $best 3] getLocation] x y
        if {$regfile_driver_share > 0} {
            # Move the segment driver that share of the way from its channel towards the tap
            lassign $channel channel_x channel_y
            $driver setLocation [expr {round($channel_x + $regfile_driver_share * ($x - $channel_x))}] \
                [expr {round($channel_y + $regfile_driver_share * ($y - $channel_y))}]
        }
    }
    estimate_parasitics -placement
    set branch_delay {}
    foreach driver $segment_drivers segment $segments {
        set input [$driver findITerm A]
        set tap [clock_arrival [[$input getNet] getFirstOutput]]
        set times [lmap macro $segment { clock_arrival [$macro findITerm rclk] }]
        lappend branch_delay [expr {[tcl::mathfunc::sum {*}$times] / [llength $times] - $tap}]
        puts [format "cts: pass %d, segment %s from %s at %.1f ps, register files %.1f to %.1f ps ahead of the mean %.1f ps" \
            $pass [$driver getName] [[$input getNet] getName] $tap \
            [expr {$mean - [tcl::mathfunc::max {*}$times]}] [expr {$mean - [tcl::mathfunc::min {*}$times]}] $mean]
    }
}
