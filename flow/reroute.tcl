# Functional patch, placed and routed on the released layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_START)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build/route

# Note the pins of each signal net, to find the nets that the patch touches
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
set routed_pins [net_pins $block]

# Take the fill out, so that the new cells find room
remove_fillers

# Carry the changed cones into the database
global_route -start_incremental
source [file join [file dirname [info script]] eco_apply.tcl]

# Legalise the new cells alone
foreach inst $eco_added { set free([$inst getName]) 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [info exists free([$inst getName])]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed
set touched {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} { lappend touched $name }
}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "reroute: [llength $eco_added] cells added, [llength $eco_removed] removed, [llength $touched] nets rerouted"
puts "reroute: removed [join $eco_removed { }]"
puts "reroute: rerouted [join $touched { }]"
global_route -end_incremental -congestion_report_file $build/route/congestion.rpt

# Fill again as at routing, ahead of the router
set fill_cells {}
foreach vt $cell_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement

# Route the touched nets in detail with the settings of routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/route/drc.rpt -droute_end_iter $route_iterations -verbose 1

# Mend any marker that the router's own rounds left
set markers [mend_route_markers]
puts "reroute: $markers router markers left"
end_run_checks {placement power_grid routed}

save_design route
