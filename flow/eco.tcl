# Post-route repair

# By default the repair times both corners in one session, from the routed database. A second pass
# names the corners that it times alone and the stages that it reads and writes: sign-off times each
# corner in a session of its own, and the port budgets stand on the register nearest the mean clock
# arrival at every corner loaded, so that with both loaded the fast corner's budgets are not those
# that sign-off reads there.
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design $eco_from
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco $build/$eco_to
file mkdir $eco
puts "eco: [join $corners " and "] [expr {[llength $corners] > 1 ? "corners" : "corner"}] timed from the $eco_from stage"

# Keep the routed layout as it is, for a run that finds nothing to repair
save_design $eco_to

# Note each cell of the routed layout, fill aside
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Note the pins of each signal net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Count the router's markers, and take them out of the database again
proc router_markers {report} {
    set block [ord::get_db_block]
    drt::check_drc -output_file $report
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} { return 0 }
    set count [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
    return $count
}

# Extract the routed parasitics and time both corners on them. Every scene of every mode read so
# far takes the new wires, since each mode stays timed in the session.
proc read_extraction {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach scene [concat {*}[dict values $::mode_scenes]] { read_spef -corner $scene $spef }
}

# Scenes of each mode of the session: the functional mode's are the corners that the design opened
# with. A later mode gets scenes of its own, named by corner and mode.
set mode_scenes [dict create func $corners]
set corner_liberty [dict filter $corner_libraries script {corner files} { expr {$corner in $corners} }]

# Constraints of a mode, taken on the extracted wires. The port budgets stand on the registers'
# mean clock arrival when the constraints are read, which without the wires is several picoseconds
# early. The first mode named replaces the one that the design opened with, keeping its scenes and
# their parasitics; a later one is made with scenes of its own, which take the parasitics first.
proc read_mode_constraints {mode spef} {
    set_mode $mode
    if {![dict exists $::mode_scenes $mode]} {
        set scenes {}
        foreach corner [dict keys $::corner_liberty] {
            define_scene ${corner}_$mode -mode $mode -liberty [dict get $::corner_liberty $corner]
            read_spef -corner ${corner}_$mode $spef
            lappend scenes ${corner}_$mode
        }
        dict set ::mode_scenes $mode $scenes
    }
    read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_[string toupper $mode]_SDC)}]
    set_propagated_clock [all_clocks]
}

# Print slack and the pins over each limit by corner, and return the misses of each kind
proc report_figures {when markers} {
    global corners
    set misses [dict create setup 0 hold 0 limits 0]
    foreach corner $corners {
        set setup [worst_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        set over {}
        foreach check {max_slew max_capacitance max_fanout} {
            with_output_to_variable report "report_check_types -$check -violators -corner $corner"
            lappend over [regexp -all {\(VIOLATED\)} $report]
        }
        lassign $over slew load fanout
        puts [format "eco: %s: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps, %d pins over the slew limit, %d over the load limit, %d over the fanout limit" \
            $when $corner $setup $hold $slew $load $fanout]
        dict incr misses setup [expr {$setup < 0}]
        dict incr misses hold [expr {$hold < $::eco_hold_margin}]
        dict incr misses limits [expr {$slew + $load + $fanout}]
    }
    puts "eco: $when: $markers router markers"
    return $misses
}

# Take the worst slack over both corners
proc worst_slack_of {min_max} {
    global corners
    return [tcl::mathfunc::min {*}[lmap corner $corners { worst_slack -corner $corner -$min_max }]]
}

# Sort the cells by what the repair did to them
proc changed_cells {block before} {
    set after [cell_places $block]
    set inserted {}
    set resized {}
    set moved {}
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend inserted $name
            continue
        }
        lassign [dict get $before $name] master location orient
        lassign $place new_master new_location new_orient
        if {$new_master ne $master} { lappend resized $name }
        if {$new_location ne $location || $new_orient ne $orient} { lappend moved $name }
    }
    set removed [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]
    return [list $inserted $resized $moved $removed]
}

# Fill cells of every threshold, as at routing
set fill_cells {}
foreach vt $cell_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# Repair, legalise the changed cells, reroute the touched nets and time the result, in each mode
# that the release names. A round that leaves misses is followed by another, up to three: new wires
# can leave a few slew or hold misses, and a round whose router stopped routes every data net again,
# which moves the wires of paths that the repair never saw. A second stop of the router ends the
# stage. The database is written again only when a round changed it.
# A later mode's repair moves the earlier mode's timing, so the functional mode is judged once more
# after any other mode changed the layout.
set changed 0
set mode_passes $eco_modes
for {set pass 0} {$pass < [llength $mode_passes]} {incr pass} {
    set eco_mode [lindex $mode_passes $pass]
    set first_pass [expr {$pass == [lsearch -exact $mode_passes $eco_mode]}]
    set pass_changed 0
    set scan_enable [expr {$eco_mode eq "shift" ? 1 : 0}]
    set mode_tag [expr {$eco_mode eq "func" ? "" : "_$eco_mode"}]
    set mode_label [expr {$eco_mode eq "func" ? "" : "$eco_mode, "}]
    if {!$first_pass} {
        set mode_tag "${mode_tag}_again"
        set mode_label "${mode_label}again, "
    }
    # Time the mode on the layout as it stands. A mode met for the first time takes its constraints
    # on the new wires, and one met again keeps those it has; the repair sees every mode read so far.
    # With several modes the functional one is named at once, so that the next cannot replace it.
    if {$pass > 0 && !$first_pass} { set_mode $eco_mode }
    read_extraction $eco/${design}_route$mode_tag.spef
    if {$first_pass && [llength $eco_modes] > 1} {
        read_mode_constraints $eco_mode $eco/${design}_route$mode_tag.spef
    }
    set corners [dict get $mode_scenes $eco_mode]

    # A test case breaks the layout here, in memory only
    if {$eco_mode eq "func" && $first_pass && [info exists ::env(ECO_BREAK)]} { source $::env(ECO_BREAK) }

    set routed_cells [cell_places $block]
    set routed_pins [net_pins $block]
    set markers [router_markers $eco/markers_before$mode_tag.rpt]
    set misses [report_figures ${mode_label}before $markers]

    # A release that names a clock trim resizes the clock cells at the ends of the register skew
    # first; the round below legalises them and routes their nets again with the repair's own cells
    set trimmed 0
    if {$eco_mode eq "func" && $first_pass && $eco_from eq "route" && [info exists ::env(FLOW_CLOCK_TRIM)]} {
        source $::env(FLOW_CLOCK_TRIM)
        set trimmed [trim_clock_leaves]
    }

    # Take the port budgets again on a trimmed tree, since the registers' mean clock arrival that they
    # stand on has moved, and sign-off reads them on the final tree. The mode stays the current one.
    if {$trimmed} {
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
        set misses [report_figures "${mode_label}after the clock trim" $markers]
    }
    if {[tcl::mathop::+ {*}[dict values $misses]] == 0 && !$trimmed} {
        puts "eco: ${mode_label}nothing to repair, the [expr {$changed ? "repaired" : "routed"}] layout is kept as it is"
        continue
    }

    set round 1
    set last_round 3
    while 1 {
        # Take the fill out, so that new and larger cells find room
        remove_fillers

        # Repair slew, load and fanout, then setup and hold, on the extracted wires, each only where it
        # misses. The scan enable is freed for the slew and hold repairs as at routing: held constant,
        # its tree shows no transition, and its shift paths get no hold repair. Hold repair is skipped on
        # a layout that meets hold, because it would still pad every endpoint that meets it narrowly.
        # A later round repairs slew with a margin, since its new wires missed the estimate of the last.
        global_route -start_incremental
        if {[dict get $misses limits]} {
            unset_case_analysis [get_ports scan_en]
            if {$round == 1} { repair_design } else { repair_design -slew_margin 20 }
            set_case_analysis $scan_enable [get_ports scan_en]
        }
        if {[worst_slack_of max] < 0} { repair_timing -setup }
        if {[worst_slack_of min] < $eco_hold_margin} {
            if {$hold_frees_scan_enable} { unset_case_analysis [get_ports scan_en] }
            if {$eco_hold_margin} { repair_hold -hold_margin $eco_hold_margin } else { repair_hold }
            set_case_analysis $scan_enable [get_ports scan_en]
        }

        # Legalise the new, resized and moved cells alone
        lassign [changed_cells $block $routed_cells] inserted resized moved removed
        array unset free
        foreach name [concat $inserted $resized $moved] { set free($name) 1 }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [info exists free([$inst getName])]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement

        lassign [changed_cells $block $routed_cells] inserted resized moved removed
        puts "eco: [llength $inserted] cells inserted, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"

        # Take the wires off every net whose pins changed or moved
        set touched {}
        dict for {name pins} [net_pins $block] {
            if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} { lappend touched $name }
        }
        foreach name [concat $inserted $resized $moved] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
            }
        }
        set touched [lsort -unique $touched]
        if {![llength $touched]} {
            # The fill was taken out for this round: put it back on the layout of the last round
            global_route -end_incremental -congestion_report_file $eco/congestion.rpt
            if {$round == 1} {
                puts "eco: the repair changed no cell, the routed layout is kept as it is"
                if {!$changed} break
            } else {
                puts "eco: round $round: the repair changed no cell, the layout of round [expr {$round - 1}] is kept"
            }
            filler_placement $fill_cells
            global_connect
            check_placement
            break
        }
        foreach name $touched {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "eco: [llength $touched] nets rerouted"
        set changed 1
        set pass_changed 1
        global_route -end_incremental -congestion_report_file $eco/congestion.rpt

        # Fill again as at routing, ahead of the router
        filler_placement $fill_cells
        global_connect
        check_placement

        # Route the touched nets in detail with the settings of routing
        # Pins of untouched nets beside the new cells can be left without access; the wires of every
        # signal net are then taken off and all are routed again on their guides. The clock nets keep
        # theirs: the tree was built and timed on those wires, and the repair does not mend a clock net.
        lassign [split $signal_layers -] bottom_layer top_layer
        set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $eco/drc.rpt -droute_end_iter $route_iterations -verbose 1]
        set routed_again 0
        if {[catch {detailed_route {*}$route_options} message]} {
            puts "eco: the router stopped ($message), so every signal net but the clock nets is routed again"
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
            }
            detailed_route {*}$route_options
            set routed_again 1
        }

        # Mend any marker that the router's own rounds left, as at routing
        puts "eco: [mend_route_markers] markers left after the router's mending"

        # Time the repaired layout on its own extraction
        set markers [router_markers $eco/markers_after.rpt]
        read_extraction $eco/${design}_eco$mode_tag.spef
        set misses [report_figures $mode_label[expr {$round == 1 ? "after" : "after round $round"}] $markers]

        if {[tcl::mathop::+ {*}[dict values $misses]] == 0} break
        if {$round == $last_round} {
            puts "eco: misses remain after round $round, the last: sign-off judges them"
            break
        }
        incr round
        if {$routed_again} {
            puts "eco: every data net was routed again and misses remain, so round $round repairs them"
        } else {
            puts "eco: misses remain, so round $round repairs them"
        }
        set routed_cells [cell_places $block]
        set routed_pins [net_pins $block]
    }
    if {$eco_mode ne "func" && $pass_changed} { lappend mode_passes func }
}

if {$changed} { save_design $eco_to }
