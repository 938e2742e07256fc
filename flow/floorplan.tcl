# Floorplan

source [file join [file dirname [info script]] setup.tcl]
open_design netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Count cell area as after the scan swap, macros apart
set cell_area 0.0
set macro_area 0.0
set scan_twin [dict create {*}$scan_flops]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the utilisation and aspect, or take the frozen outline
set row_site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
if {[info exists core_outline]} {
    lassign $core_outline core_width core_height
    foreach {size step} [list $core_width $site_width $core_height $row_height] {
        if {abs($size / $step - round($size / $step)) > 1e-6} { error "floorplan: the outline $core_outline is off the site and row grid" }
    }
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {round(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
    set core_height [expr {round($core_width * $core_aspect / $row_height) * $row_height}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_ux $die_uy \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
source $platform/openRoad/make_tracks.tcl

# Shorten the rows that reach into the keep-out
set keepout_lx [expr {$core_ux - $keepout_size}]
set keepout_ly [expr {$core_uy - $keepout_size}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($keepout_ly * $dbu)} continue
    set sites [expr {(round($keepout_lx * $dbu) - [$box xMin]) / [[$row getSite] getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site_master [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites [$site_master getWidth]
}

# Block the keep-out for cells and for routing below M6
set keepout [list $keepout_lx $keepout_ly $core_ux $core_uy]
create_blockage -region $keepout
foreach layer $keepout_layers { create_obstruction -region $keepout -layer $layer }

# Find a macro by a pattern on its instance name, without the escapes of the netlist
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}

# Find the widest pin channel with which both rows fit, the north row ending at the keep-out
proc row_width {names} {
    global dbu
    set width 0.0
    foreach name $names { set width [expr {$width + [[[find_macro $name] getMaster] getWidth] / double($dbu)}] }
    return $width
}
set north_room [expr {($keepout_lx - $core_lx - [row_width $north_row]) / [llength $north_row]}]
set south_room [expr {($core_ux - $core_lx - [row_width $south_row]) / [llength $south_row]}]
set channel [expr {floor(min([lindex $macro_channel 1], $north_room, $south_room) / $site_width) * $site_width}]
if {$channel < [lindex $macro_channel 0]} {
    error "floorplan: the macro rows leave [format %.2f $channel] um for each pin channel, under the [lindex $macro_channel 0] um needed"
}

# Place a row of macros west to east, each behind its pin channel
proc place_row {names y} {
    global channel macro_orientation core_lx dbu track_pitch
    set x $core_lx
    foreach name $names {
        set inst [find_macro $name]
        set x [expr {ceil(($x + $channel) / $track_pitch) * $track_pitch}]
        set x [expr {round($x * 1000) / 1000.0}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
        set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    }
}

# Put the rows flush with the core's south and north edges
# Macro origins sit on the M4 and M5 track pitch in both directions, so that every pin at a macro's
# west edge lies under an M5 track. With origins off that grid the router left end-of-line
# markers on M5 at the pins of the third north-row macro.
set track_pitch 0.048
set macro_height [expr {[[[find_macro [lindex $north_row 0]] getMaster] getHeight] / double($dbu)}]
set south_y [expr {ceil($core_ly / $track_pitch) * $track_pitch}]
set north_y [expr {floor(($core_uy - $macro_height) / $track_pitch) * $track_pitch}]
place_row $south_row $south_y
place_row $north_row $north_y
puts [format "floorplan: macro rows at %.3f and %.3f um, pin channels %.3f um" $south_y $north_y $channel]

# Pin bands between the macro rows
set band_ly [expr {$south_y + $macro_height + 1}]
set band_uy [expr {$north_y - 1}]
set band_my [expr {($band_ly + $band_uy) / 2}]
set east_uy [expr {$keepout_ly - 1}]
set east_my [expr {($band_ly + $east_uy) / 2}]

# Register file on the west edge: writes low, reads high
set_io_pin_constraint -pin_names [get_ports vrf_wr_*] -region left:$band_ly-$band_my
set_io_pin_constraint -pin_names [get_ports vrf_rd_*] -region left:$band_my-$band_uy

# Data cache on the east edge below the keep-out: responses low, requests high
set_io_pin_constraint -pin_names [get_ports dc_resp_*] -region right:$band_ly-$east_my
set_io_pin_constraint -pin_names [get_ports {dc_req_* dc_credit}] -region right:$east_my-$east_uy

# Sequencer on the north edge, west of the keep-out
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:$core_lx-[expr {$keepout_lx - 1}]

# Walker, AHB slave, clocks, resets and scan on the south edge
# The core clock enters at the middle, the fabric clock from the west.
set middle [expr {$die_ux / 2}]
set_io_pin_constraint -pin_names [get_ports clk] -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [get_ports hclk] -region bottom:$core_lx-[expr {$core_lx + 10}]
set_io_pin_constraint -pin_names [get_ports [lsearch -all -inline -not $pins_south *clk]] -region bottom:*

# Place the pins, none on the keep-out's edges, or take those of a released layout whose abstract
# the chip already uses
if {$pins_from eq ""} {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -exclude top:$keepout_lx-$die_ux -exclude right:$keepout_ly-$die_uy
} else {
    read_def -incremental $pins_from
    puts "floorplan: [llength [[ord::get_db_block] getBTerms]] pins placed as in $pins_from"
}

save_design floorplan
