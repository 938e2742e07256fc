# Scan chain procs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_cells [dict values [dict create {*}$scan_flops]]

# Collect the scan flip-flops of one clock
proc scan_flops_of {clock} {
    global scan_cells
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $scan_cells} { lappend flops $inst }
    }
    return $flops
}

# Order flip-flops along a serpentine through horizontal bands
proc serpentine {flops band} {
    global dbu
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# A synchroniser's first stage takes its data from a reset input or from a flip-flop of the other clock
proc first_stage {inst domain} {
    global reset_inputs
    foreach start [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only] {
        set name [get_full_name $start]
        if {[string first / $name] < 0} {
            if {$name in $reset_inputs} { return 1 }
            continue
        }
        if {[lsearch -exact $domain [[sta::sta_to_db_pin $start] getInst]] < 0} { return 1 }
    }
    return 0
}

# Cut an ordered list into chains whose lengths differ by at most one
proc split_even {flops count} {
    set chains {}
    set total [llength $flops]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count)}]
        lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $chains
}

# Move a synchroniser's first stage off the end of a chain
proc safe_tail {chain domain} {
    for {set back 1} {$back <= [llength $chain]} {incr back} {
        set last [lindex $chain end-[expr {$back - 1}]]
        if {![first_stage $last $domain]} {
            set chain [lreplace $chain end-[expr {$back - 1}] end-[expr {$back - 1}]]
            return [linsert $chain end $last]
        }
    }
    error "stitch: every flip-flop of a chain is a synchroniser's first stage"
}

# Wire one chain from its scan input port to its scan output port
proc stitch_chain {index chain} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Feed the output port's buffer from the chain's last flip-flop
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1} { error "stitch: scan_out\[$index\] is not driven by a buffer" }
    set tie [[lindex $inputs 0] getNet]
    [lindex $inputs 0] connect $previous

    # Remove the tie cell once nothing reads it
    if {[llength [$tie getITerms]] == 1} {
        set tie_inst [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie
    }
}
