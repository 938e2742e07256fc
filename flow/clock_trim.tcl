# Clock leaf trim

# The register skew of the tree is set by a few clock cells at its two ends, not by its body, and
# a clock gate's delay grows with its input load as well as its output load. Each size is therefore
# judged by the timer on the routed extraction, one change a round, before the post-route repair.

# Target below the specification's 30 ps, for the new wires of the resized cells
set ::clock_trim_target 27.0
set ::clock_trim_rounds 30
set ::clock_trim_levels 4
set ::clock_trim_candidates 24
set ::clock_trim_gain 0.2
# Least and most lead of a register-file clock pin on the register mean, inside the 0 to 80 ps that
# the clock report allows
set ::clock_trim_macro_lead 10.0
set ::clock_trim_macro_lead_max 70.0
# Transition bound at a changed cell's loads, below the 80 ps clock limit
set ::clock_trim_slew 60.0
set ::clock_trim_scene slow

# Clock latency of a pin, midway between early and late as in the clock report
proc trim_latency {pin clock} {
    with_output_to_variable text { report_arrival -scene $::clock_trim_scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Driver of a cell's clock input
proc trim_clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![sta::is_clock [sta::db_to_sta_pin $iterm]]} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { return [$other getInst] }
        }
    }
    return ""
}

# Clock output of a cell
proc trim_clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} { return $iterm }
    }
    return ""
}

# Other sizes of a clock buffer or gate
proc trim_sizes {master} {
    if {![regexp {^(BUF|ICG)x[0-9p]+(f|DC)?_ASAP7_75t_([A-Z]+)$} $master -> kind extra vt]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${kind}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {$name eq $master || ![regexp {^(BUF|ICG)x[0-9p]+(f|DC)?_ASAP7_75t_[A-Z]+$} $name]} continue
        if {[get_property $cell dont_use]} continue
        lappend sizes $name
    }
    return [lsort -unique $sizes]
}

# Register latencies, earliest first
proc trim_measure {clock pins} {
    set times {}
    foreach pin $pins {
        set time [trim_latency $pin $clock]
        if {$time ne ""} { lappend times [list $pin $time] }
    }
    return [lsort -real -index 1 $times]
}

# Worst transition at a cell's loads
proc trim_slew {inst} {
    set worst 0.0
    foreach iterm [[[trim_clock_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# Registers outside a window of the target's width, placed where they stick out least, and by how
# much they stick out in all: a change that brings one of several equally early registers in is
# progress although the spread does not move yet
proc trim_window {times} {
    set low [lindex $times 0 1]
    set high [lindex $times end 1]
    set slack [expr {$high - $low - $::clock_trim_target}]
    set early {}
    set late {}
    foreach item $times {
        set time [lindex $item 1]
        if {$time < $low + $slack} { lappend early $time }
        if {$time > $high - $slack} { lappend late $time }
    }
    set best_excess ""
    for {set step 0} {$step <= 100} {incr step} {
        set start [expr {$low + $slack * $step / 100.0}]
        set end [expr {$start + $::clock_trim_target}]
        set excess 0.0
        foreach time $early { if {$time < $start} { set excess [expr {$excess + $start - $time}] } }
        foreach time $late { if {$time > $end} { set excess [expr {$excess + $time - $end}] } }
        if {$best_excess eq "" || $excess < $best_excess} {
            set best_excess $excess
            set best_start $start
        }
    }
    return [list $best_start [expr {$best_start + $::clock_trim_target}]]
}

proc trim_excess {times start end} {
    set excess 0.0
    foreach item $times {
        set time [lindex $item 1]
        if {$time < $start} { set excess [expr {$excess + $start - $time}] }
        if {$time > $end} { set excess [expr {$excess + $time - $end}] }
    }
    return $excess
}

# Resize the clock cells above the registers outside the window, one change a round
proc trim_clock_leaves {} {
    set block [ord::get_db_block]
    set resized 0
    foreach clock [lsort [lmap item [all_clocks] { get_full_name $item }]] {
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock] || [trim_clock_output $inst] ne ""} continue
            lappend pins $pin
        }
        set times [trim_measure $clock $pins]
        if {![llength $times]} {
            puts "clock_trim: $clock: no register clock pin reached"
            continue
        }
        set skew [expr {[lindex $times end 1] - [lindex $times 0 1]}]
        puts [format "clock_trim: %s: register skew %.1f ps over %d registers, target %.1f ps" \
            $clock $skew [llength $times] $::clock_trim_target]
        set refused {}
        for {set round 1} {$round <= $::clock_trim_rounds && $skew > $::clock_trim_target} {incr round} {
            lassign [trim_window $times] start end

            # Registers near either edge of the window are timed for each trial, the rest once a round
            set watched {}
            set outside {}
            foreach item $times {
                lassign $item pin time
                if {$time < $start + 1.0 || $time > $end - 1.0} { lappend watched $pin }
                if {$time < $start || $time > $end} { lappend outside $item }
            }
            set excess [trim_excess [trim_measure $clock $watched] $start $end]

            # Cells above the registers that stick out most, up to the root of a gated branch, whose
            # own tree can hold a thousand registers at one end
            set candidates {}
            foreach item [lsort -real -decreasing -command [list apply {{start end a b} {
                set da [expr {max($start - [lindex $a 1], [lindex $a 1] - $end)}]
                set db [expr {max($start - [lindex $b 1], [lindex $b 1] - $end)}]
                expr {$da < $db ? -1 : $da > $db ? 1 : 0}
            }} $start $end] $outside] {
                set cell [trim_clock_driver [sta::sta_to_db_inst [[lindex $item 0] instance]]]
                for {set level 0} {$level < $::clock_trim_levels && $cell ne ""} {incr level} {
                    if {[lsearch -exact $candidates $cell] < 0 && [lsearch -exact $refused $cell] < 0} {
                        lappend candidates $cell
                    }
                    set cell [trim_clock_driver $cell]
                }
                if {[llength $candidates] >= $::clock_trim_candidates} break
            }

            set best ""
            set best_excess [expr {$excess - $::clock_trim_gain}]
            foreach inst $candidates {
                set master [[$inst getMaster] getName]
                foreach size [trim_sizes $master] {
                    replace_cell $inst $size
                    set trial [trim_excess [trim_measure $clock $watched] $start $end]
                    set slew [trim_slew $inst]
                    if {$slew <= $::clock_trim_slew && $trial < $best_excess} {
                        set best [list $inst $master $size $slew]
                        set best_excess $trial
                    }
                    replace_cell $inst $master
                }
            }
            if {$best eq ""} {
                puts [format "clock_trim: %s: round %d: no size of the %d cells above the %d registers outside %.1f to %.1f ps narrows them" \
                    $clock $round [llength $candidates] [llength $outside] $start $end]
                break
            }

            # Keep the change only if the whole tree's spread does not grow
            lassign $best inst master size slew
            replace_cell $inst $size
            set trial_times [trim_measure $clock $pins]
            set trial_skew [expr {[lindex $trial_times end 1] - [lindex $trial_times 0 1]}]
            if {$trial_skew > $skew + $::clock_trim_gain} {
                replace_cell $inst $master
                lappend refused $inst
                puts [format "clock_trim: %s: round %d: %s to %s would widen the skew to %.1f ps, left as %s" \
                    $clock $round [$inst getName] $size $trial_skew $master]
                continue
            }
            incr resized
            set times $trial_times
            set skew $trial_skew
            puts [format "clock_trim: %s: round %d: %s from %s to %s, register skew %.1f ps (%.1f to %.1f ps), %.1f ps transition at its loads" \
                $clock $round [$inst getName] $master $size $skew [lindex $times 0 1] [lindex $times end 1] $slew]
        }
    }
    incr resized [trim_macro_lead]
    return $resized
}

# Register-file clock pins ahead of the register mean by at least the floor: the segment and leaf
# drivers of a late branch, which clock macros alone, are sized up one at a time, since a tap on
# a discrete level of the tree can leave a branch level with the registers
proc trim_macro_lead {} {
    set block [ord::get_db_block]
    set resized 0
    set pins {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [trim_clock_output $inst] ne ""} continue
        lappend pins $pin
    }
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {rclk wclk}} { lappend macro_pins [sta::db_to_sta_pin $iterm] }
        }
    }
    if {![llength $macro_pins]} { return 0 }
    set times [trim_measure clk $pins]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / [llength $times]}]
    for {set round 1} {$round <= $::clock_trim_rounds} {incr round} {
        set leads [lsort -real -index 1 -decreasing [lmap item [trim_measure clk $macro_pins] {
            list [lindex $item 0] [expr {$mean - [lindex $item 1]}] }]]
        lassign [lindex $leads end] late_pin lead
        if {$lead >= $::clock_trim_macro_lead} break

        # Branch drivers above the latest macro pin, below the tree
        set candidates {}
        set cell [trim_clock_driver [sta::sta_to_db_inst [$late_pin instance]]]
        while {$cell ne "" && [string match clkbuf_regfile_* [$cell getName]]} {
            lappend candidates $cell
            set cell [trim_clock_driver $cell]
        }
        set best ""
        set best_lead [expr {$lead + $::clock_trim_gain}]
        foreach inst $candidates {
            set master [[$inst getMaster] getName]
            foreach size [trim_sizes $master] {
                replace_cell $inst $size
                set trial [tcl::mathfunc::min {*}[lmap item [trim_measure clk $macro_pins] { expr {$mean - [lindex $item 1]} }]]
                set slew [trim_slew $inst]
                if {$slew <= $::clock_trim_slew && $trial > $best_lead && $trial <= $::clock_trim_macro_lead_max} {
                    set best [list $inst $master $size $slew]
                    set best_lead $trial
                }
                replace_cell $inst $master
            }
        }
        if {$best eq ""} {
            puts [format "clock_trim: macro lead: round %d: no size of the %d branch drivers above %s raises its %.1f ps" \
                $round [llength $candidates] [get_full_name $late_pin] $lead]
            break
        }
        lassign $best inst master size slew
        replace_cell $inst $size
        incr resized
        puts [format "clock_trim: macro lead: round %d: %s from %s to %s, least lead %.1f ps, %.1f ps transition at its loads" \
            $round [$inst getName] $master $size $best_lead $slew]
    }
    return $resized
}
