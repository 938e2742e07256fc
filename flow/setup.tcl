# Layout setup

source [file join [file dirname [info script]] config.tcl]
if {[info exists ::env(FLOW_RECOVERY)]} { source $::env(FLOW_RECOVERY) }
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Steps that only the layout tool has
source $::env(FLOW_HOOKS)

# Read the graded slow corner, and the fast corner where a stage times hold: the corners that the
# stage names, each from its own libraries
if {[info exists corners]} {
    define_corners {*}$corners
    set corner_libraries [dict create slow $::env(FLOW_LIBERTY) fast $::env(FLOW_FAST_LIBERTY)]
    foreach corner $corners {
        foreach library [dict get $corner_libraries $corner] { read_liberty -corner $corner $library }
    }
} else {
    foreach library $::env(FLOW_LIBERTY) { read_liberty $library }
}
set_dont_use $dont_use

# Open the design from the netlist, or from the database of an earlier stage, in the flow's mode or another
proc open_design {stage {sdc ""}} {
    global build platform design cell_vts macro_cells
    if {$stage eq "netlist"} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt $cell_vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
        foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
        read_verilog $::env(FLOW_NETLIST)
        link_design $design
    } else {
        read_db $build/$stage/$design.odb
    }
    read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
    source $platform/setRC.tcl

    # Price clock wires as the trunk layers carry them
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Save a stage's database
proc save_design {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design.odb
}

# Repair hold, with the hold cells that only this repair may use
proc repair_hold {args} {
    if {[llength $::hold_cells]} { unset_dont_use $::hold_cells }
    if {$::hold_missed_only} { repair_hold_missed {*}$args } else { repair_timing -hold {*}$args }
    if {[llength $::hold_cells]} { set_dont_use $::hold_cells }
}
