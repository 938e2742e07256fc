# Known-risk paths of the routed design

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(FLOW_STAGE)
set spef $::env(RISK_SPEF)
set report $::env(RISK_REPORT)

# Open the routed design at the aged slow corner with its extracted parasitics
puts "known_risks: reading $build/$stage/$design.odb at the slow corner"
open_design $stage
if {![file exists $spef]} {
    puts "known_risks: FAIL no parasitics at $spef"
    exit 1
}
read_spef $spef
set_propagated_clock [all_clocks]

# Take the port budgets on the extracted wires, as the routed timing report does, in a fresh mode
# with its parasitics read again
set_mode extracted
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lines {}

# Routed wire length of a timing path, in microns, over the nets that its output pins drive
proc path_wire {path} {
    global block dbu
    set length 0
    set nets 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set port [expr {[string first / [get_full_name $pin]] < 0}]
        if {$port ? [get_property $pin direction] ne "input" : [get_property $pin direction] ne "output"} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        incr length [[$net getWire] getLength]
        incr nets
    }
    list [expr {$length / $dbu}] $nets
}

# Record the worst setup path of a group
proc worst_path {name args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "known_risks: FAIL no path for $name"
        exit 1
    }
    set path [lindex $paths 0]
    lassign [path_wire $path] length nets
    set line [format "%-28s slack %7.1f ps, wire %7.1f um over %3d nets, %s -> %s" $name [get_property $path slack] \
        $length $nets [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend ::lines $line
    puts "known_risks: $line"
}

# Byte rotators, from the cache and register-file edges and from their own registers
puts "known_risks: byte rotators"
worst_path "load rotator, cache edge" -from [get_ports dc_resp_data*]
worst_path "load rotator, registers" -from [get_cells u_ld_align.*]
worst_path "store rotator, file edge" -from [get_ports vrf_rd_resp_data*] -to [get_cells u_st_align.*]
worst_path "store rotator, registers" -from [get_cells u_st_align.*]

# Lowest-fault decision: the commit window's fault bits set the store entries that commit, the
# committed pointer gates the drain request, and the one drain request register enables the reads
# of all nine store buffer macros in the same cycle
puts "known_risks: lowest-fault decision and the drain block"
set drain_request [get_cells u_dc_req.drain_go*]
worst_path "fault decision" -from [get_cells u_commit.*] -to [get_cells u_sb.committed_ptr*]
worst_path "drain gate" -from [get_cells u_sb.committed_ptr*] -to $drain_request
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_sb.* [$inst getName]]} continue
    worst_path "read enable [lindex [split [$inst getName] .] 1]" -from $drain_request -to [get_pins [$inst getName]/ren_in]
}

# Write the report
set channel [open $report w]
puts $channel "# Known-risk paths, $stage, slow corner with the aging derate, [file tail $spef]"
foreach line $lines { puts $channel $line }
close $channel
puts "known_risks: wrote $report"
