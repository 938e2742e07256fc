# Hand-off views

source [file join [file dirname [info script]] config.tcl]
set platform $::env(PLATFORM_DIR)
set view $::env(FLOW_VIEW)
set folder $::env(FLOW_VIEW_FOLDER)
set scratch $::env(FLOW_VIEW_SCRATCH)
set started [clock milliseconds]
set_thread_count $::env(FLOW_THREADS)
file mkdir $folder $scratch

# Report progress with the time since the start
proc progress {text} {
    puts [format "views: %s (%.0f s)" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# List the commands of a constraints file that source or read another file
proc file_commands {path} {
    set found {}
    set channel [open $path]
    set command ""
    while {[gets $channel line] >= 0} {
        append command $line \n
        if {![info complete $command] || [string match {*\\} $line]} continue
        set text [string trim $command]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} continue
        set names [lmap {- name} [regexp -all -inline {\[\s*(?:::)?([A-Za-z_]+)} $text] { set name }]
        if {[regexp {^(?:::)?([A-Za-z_]+)} $text -> first]} { lappend names $first }
        foreach name $names {
            if {$name in {source open exec load package glob file include} || [string match read_* $name]} {
                lappend found [string range [lindex [split $text \n] 0] 0 80]
                break
            }
        }
    }
    close $channel
    return $found
}

# Take the one set_units command of a constraints file, since write_sdc states no units
proc constraint_units {path} {
    set units {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*set_units\s} $line]} { lappend units [string trim $line] }
    }
    close $channel
    if {[llength $units] != 1} { error "views: expected one set_units in $path, found [llength $units]" }
    return [lindex $units 0]
}

# Write a small module that holds the block as one instance, its ports named as the block's
# Pins come as {name direction}, buses bit by bit.
proc write_wrapper {path pins} {
    global design
    set buses [dict create]
    foreach pin $pins {
        lassign $pin full direction
        if {![regexp {^(.*)\[(\d+)\]$} $full -> name bit]} { lassign [list $full -1] name bit }
        set width [expr {[dict exists $buses $name] ? max([lindex [dict get $buses $name] 1], $bit + 1) : $bit + 1}]
        dict set buses $name [list $direction $width]
    }
    set channel [open $path w]
    puts $channel "module ${design}_views_check ([join [dict keys $buses] {, }]);"
    dict for {name shape} $buses {
        lassign $shape direction width
        puts $channel [expr {$width > 0 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    puts $channel "  $design u_$design ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
}

# Worst setup and hold slack of each port, {port {max slack min slack}}, over the paths from an input
# or to an output
proc port_slacks {ports} {
    set found {}
    foreach name $ports {
        set port [get_ports $name]
        set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set path [lindex [find_timing_paths $key $port -path_delay $side] 0]
            if {$path ne ""} { dict set found $name $side [get_property $path slack] }
        }
    }
    return $found
}

# Delay of each clock's driver at its port, {clock {min early max late}}, read from the worst path that
# the clock launches to an output, where the clock's port appears once
proc clock_pin_delays {} {
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach side {min max} {
            with_output_to_variable text {
                report_checks -from $clock -to [all_outputs] -path_delay $side -format full_clock_expanded -digits 4
            }
            if {![regexp -line "^\\s*(\\S+)\\s+\\S+ \\^ $name \\(in\\)" $text -> delay]} {
                error "views: no rising edge of $name at its port in the worst $side path that it launches to an output"
            }
            dict set found $name $side $delay
        }
    }
    return $found
}

# Arrival at each input's pin on the worst path that starts with each edge there, the driver's delay
# included, {port {side {edge arrival}}}
proc input_pin_arrivals {ports} {
    set found {}
    foreach name $ports {
        set port [get_ports $name]
        if {[get_property $port direction] ne "input"} continue
        foreach side {max min} {
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
                if {$path eq ""} continue
                dict set found $name $side $edge [get_property [lindex [get_property $path points] 0] arrival]
            }
        }
    }
    return $found
}

if {$view ni {lef slow fast netlist spef sdc sdc_shift check budgets reference models}} {
    error "views: no view $view; name lef, slow, fast, netlist, spef, sdc, sdc_shift, check, budgets, reference or models"
}

# Give the timer the routed parasitics of the session's one corner
# A SPEF from sign-off's extraction of the layout is read as it is. Otherwise the routed wires are
# extracted with the kit's rules, which ASAP7 gives as one set for every corner. A database without
# routing gets placement estimates, which serve an early view only.
proc load_parasitics {} {
    global platform clock_wire_layer view
    set spef [expr {[info exists ::env(FLOW_VIEW_SPEF)] ? $::env(FLOW_VIEW_SPEF) : ""}]
    set stale ""
    if {$spef ne ""} {
        if {![file exists $spef]} { error "views: no parasitics at $spef; run sign-off on this layout first" }
        set database $::env(FLOW_VIEW_SOURCE)
        if {[file mtime $spef] >= [file mtime $database]} {
            read_spef $spef
            return "read from $spef"
        }

        # Leave out parasitics extracted before the layout was last written, which may be another layout's
        # The model check refuses them. A view extracts its own, as it does before sign-off has run.
        if {$view in {budgets reference}} {
            error "views: $spef is older than $database, so it may describe another layout; run sign-off again"
        }
        set stale ", since $spef is older than the layout"
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        return "extracted from $routed routed nets with the kit's rules$stale"
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    return "estimated from placement, since the database holds no routing (early view)"
}

# Time one corner: the fast one for the fast view, the checked model's for the model check
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
if {$view in {budgets reference models}} { set corner $::env(FLOW_VIEW_CORNER) }
set libraries [expr {$corner eq "fast" ? $::env(FLOW_FAST_LIBERTY) : $::env(FLOW_LIBERTY)}]

if {$view ni {check models}} {
    # Open the database with the corner's libraries alone
    foreach library $libraries { read_liberty $library }
    set database $::env(FLOW_VIEW_SOURCE)
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    progress "opened $database with the $corner corner's libraries"
}

# Abstract
if {$view eq "lef"} {
    # Find the keep-out by its routing obstruction on the lowest blocked layer
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$obstruction getInstance] ne "NULL" || [[$box getTechLayer] getName] ne [lindex $keepout_layers 0]} continue
        lappend keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $keepout] != 4} { error "views: expected one keep-out on [lindex $keepout_layers 0], found [expr {[llength $keepout] / 4}]" }

    # Open it to the die's edge where it meets the core's edge, so that the top can reach it
    lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
    set core [$block getCoreArea]
    set die [$block getDieArea]
    if {$keepout_lx <= [$core xMin]} { set keepout_lx [$die xMin] }
    if {$keepout_ly <= [$core yMin]} { set keepout_ly [$die yMin] }
    if {$keepout_ux >= [$core xMax]} { set keepout_ux [$die xMax] }
    if {$keepout_uy >= [$core yMax]} { set keepout_uy [$die yMax] }
    set opening [lmap value [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy] { expr {double($value) / $dbu} }]

    # Block every layer that the layout uses over the whole die
    set whole $scratch/$design.whole.lef
    write_abstract_lef -bloat_occupied_layers $whole

    # Clear the keep-out on its routing layers and the cell layers below them
    # The abstract would otherwise bar the top from the monitor's place. M6 and above stay blocked.
    set cleared {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getName] in $keepout_layers || [$layer getType] ni {ROUTING CUT}} { lappend cleared [$layer getName] }
    }

    # Cut a rectangle out of another, leaving up to four pieces
    proc cut {box hole} {
        lassign $box x0 y0 x1 y1
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $box] }
        set pieces {}
        if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
        if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
        set band_y0 [expr {max($y0, $hy0)}]
        set band_y1 [expr {min($y1, $hy1)}]
        if {$hx0 > $x0} { lappend pieces [list $x0 $band_y0 $hx0 $band_y1] }
        if {$hx1 < $x1} { lappend pieces [list $hx1 $band_y0 $x1 $band_y1] }
        return $pieces
    }

    set input [open $whole]
    set output [open $folder/$design.lef w]
    set in_obstructions 0
    set layer ""
    set cut_layers {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
        if {$in_obstructions} { regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer }
        if {$in_obstructions && $layer in $cleared && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach piece [cut [list $x0 $y0 $x1 $y1] $opening] {
                puts $output "${indent}RECT  [join [lmap value $piece { format %.3f $value }] { }] ;"
            }
            if {$layer ni $cut_layers} { lappend cut_layers $layer }
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    progress "wrote $folder/$design.lef, keep-out {$opening} open on [join $cut_layers {, }]"
}

# Timing model of one corner
if {$view in {slow fast}} {
    progress "parasitics [load_parasitics]"

    # Copy the functional constraints without their driving cells
    # write_timing_model counts a port's driving cell into every arc from it, the clock port's
    # included, so the model would carry the driver twice once the top adds its own.
    set input [open $::env(FLOW_SDC)]
    set copy $scratch/[file rootname [file tail $::env(FLOW_SDC)]]_$view.sdc
    set output [open $copy w]
    set command ""
    set dropped 0
    while {[gets $input line] >= 0} {
        append command $line \n
        if {![info complete $command] || [string match {*\\} $line]} continue
        if {[regexp {^\s*set_driving_cell\s} $command]} {
            incr dropped
        } else {
            puts -nonewline $output $command
        }
        set command ""
    }
    puts -nonewline $output $command
    close $input
    close $output
    progress "constraints read without $dropped set_driving_cell commands from $copy"

    # Time against the built tree
    # The session's own slack is left unreported: without the input drivers it reads up to 9 ps less
    # hold at an input than the block has. The model check times the model and the block alike.
    set ::clock_tree_built 1
    read_sdc $copy

    # The model leaves the derates of its delay arcs to the top, which applies its own to the
    # instance as to any cell. Its setup and hold checks carry the block's derates already.
    write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
    progress "wrote $folder/${design}_$corner.lib"
}

# Netlists
if {$view eq "netlist"} {
    write_verilog $folder/$design.v
    progress "wrote $folder/$design.v with [llength [$block getInsts]] instances"

    # Leave out cells without signal pins (taps, fillers, decaps) for simulation
    set physical {}
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
        if {[llength $signals]} continue
        incr removed
        if {[$master getName] ni $physical} { lappend physical [$master getName] }
    }
    write_verilog -remove_cells $physical $folder/${design}_logic.v
    progress "wrote $folder/${design}_logic.v without $removed instances of [join [lsort $physical] {, }]"
}

# Parasitics
# Faults of the routing are kept as they are, since the sign-off routing check reports them and the
# views must follow the best routed database.
if {$view eq "spef"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    write_spef $folder/$design.spef
    progress "wrote $folder/$design.spef"
}

# Constraints as the block was signed off, the port budgets resolved against the built tree
# The constraints source the sign-off budget script, which only picks the reference pins. The view
# holds the commands that the timer kept, so it reads without that script or any other file.
if {$view in {sdc sdc_shift}} {
    set source [expr {$view eq "sdc" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
    set name [expr {$view eq "sdc" ? $design : "${design}_shift"}]
    progress "parasitics [load_parasitics]"
    set ::clock_tree_built 1
    read_sdc $source
    set written $scratch/$name.sdc
    write_sdc $written

    # Put the units of the constraints after the header comments, since the written values are in them
    set units [constraint_units $source]
    set input [open $written]
    set output [open $folder/$name.sdc w]
    set placed 0
    while {[gets $input line] >= 0} {
        if {!$placed && ![string match #* $line]} {
            puts $output $units
            set placed 1
        }
        puts $output $line
    }
    close $input
    close $output

    # Refuse a view that would need another file
    set found [file_commands $folder/$name.sdc]
    if {[llength $found]} { error "views: the written constraints source or read a file: [join $found {; }]" }
    progress "wrote $folder/$name.sdc from $source, $units, no file sourced or read"
}

# Port budgets as delays from the clock edge, for the block and its model alike
# A budget names a register's clock pin as its reference, which a model lacks. At an output the layout
# tool's timer also reads that pin's arrival from the other side than sign-off's timer does, 21 ps
# apart at FF. So each budget becomes a delay from the edge: the reference's late arrival is added to a
# setup budget and its early arrival to a hold budget, as sign-off reads them.
if {$view eq "budgets"} {
    progress "parasitics [load_parasitics]"
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)

    # Measure each clock's reference register with the input drivers, as sign-off times the block
    set references {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pin [lindex [at_mean_arrival $name] end]
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "views: no rising arrival of $name at [get_full_name $pin]"
        }
        dict set references $name [list $early $late]
        progress [format "%s reference %s: %.1f ps early, %.1f ps late" $name [get_full_name $pin] $early $late]
    }

    # Rewrite every budget of the written constraints against the clock edge
    set written $scratch/${design}_${corner}_written.sdc
    write_sdc $written
    set budgeted {}
    set input [open $written]
    set output [open $scratch/${design}_${corner}_ports.sdc w]
    puts $output [constraint_units $::env(FLOW_SDC)]
    set command ""
    set pattern {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{([^\}]+)\}\]\s+-(min|max)\s+-add_delay\s+-reference_pin\s+\[get_pins\s+\{[^\}]+\}\]\s+\[get_ports\s+\{([^\}]+)\}\]$}
    while {[gets $input line] >= 0} {
        append command $line \n
        if {![info complete $command] || [string match {*\\} $line]} continue
        set text [string trimright $command \n]
        set command ""
        if {[regexp $pattern $text -> direction delay clock side port]} {
            lassign [dict get $references $clock] early late
            set arrival [expr {$side eq "max" ? $late : $early}]
            set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            puts $output [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
                $direction $delay $clock $side $port]
            if {$port ni $budgeted} { lappend budgeted $port }
            continue
        }
        if {[string match *-reference_pin* $text]} { error "views: cannot rewrite [string range $text 0 120]" }
        puts $output $text
    }
    close $input
    close $output

    # Keep the budgeted ports, since ports without a budget (the resets) are bounded otherwise
    set channel [open $scratch/${design}_${corner}_budgets.tcl w]
    puts $channel [list set budgeted $budgeted]
    puts $channel [list set references $references]
    close $channel
    progress "wrote $scratch/${design}_${corner}_ports.sdc with [llength $budgeted] budgeted ports"
}

# Timing of the block at its ports, the reference of the model check
if {$view eq "reference"} {
    progress "parasitics [load_parasitics]"
    read_sdc $scratch/${design}_${corner}_ports.sdc
    source $scratch/${design}_${corner}_budgets.tcl
    set slacks [port_slacks $budgeted]
    set channel [open $scratch/${design}_${corner}_reference.tsv w]
    dict for {port sides} $slacks {
        dict for {side slack} $sides { puts $channel [join [list $port $side $slack] \t] }
    }
    close $channel
    set channel [open $scratch/${design}_${corner}_clock_pins.tcl w]
    puts $channel [list set block_clock_pins [clock_pin_delays]]
    puts $channel [list set block_input_pins [input_pin_arrivals $budgeted]]
    close $channel
    progress "block timed at [dict size $slacks] ports, worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
}

# Timing model against the reference, on an instance in a small wrapper
# The wrapper takes the block's constraints with plain budgets: clocks, uncertainty, drivers, loads,
# exceptions and derates. The derates then act on the instance's delay arcs as at the top, and leave
# its checks, which carry the block's derates, as they are.
if {$view eq "models"} {
    # Margins in ps by which a model may read more or less slack than the block
    # A model reads the setup at an output up to 5 ps short, because the top derates a whole
    # clock-to-output arc as a cell (1.1025 late) and the block its wires by 1.05 only.
    set above_margin 2.0
    set below_margin 2.0
    set output_setup_below_margin 6.0

    # Bounds in ps of the shift at an input pin that the comparison takes out (see below)
    set input_shift_limit 5.0
    set input_shift_early 0.5

    # Read the corner's cells for the port drivers, then the model
    foreach library $libraries { read_liberty $library }
    set model_file $folder/${design}_$corner.lib
    if {[info exists ::env(FLOW_VIEW_BREAK)]} {
        progress "applying $::env(FLOW_VIEW_BREAK)"
        source $::env(FLOW_VIEW_BREAK)
    }
    read_liberty $model_file
    set cell [get_lib_cells ${design}_$corner/$design]
    set pins [lmap pin [get_lib_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        list [get_name $pin] $direction
    }]
    set wrapper $scratch/${design}_${corner}_model.v
    write_wrapper $wrapper $pins
    read_verilog $wrapper
    link_design ${design}_views_check
    progress "read $model_file with [llength $pins] pins"

    # Constrain the wrapper as the block, leaving out what names the block's own cells
    set input [open $scratch/${design}_${corner}_ports.sdc]
    set output [open $scratch/${design}_${corner}_wrapper.sdc w]
    set command ""
    set left_out 0
    while {[gets $input line] >= 0} {
        append command $line \n
        if {![info complete $command] || [string match {*\\} $line]} continue
        if {[regexp {get_lib_cells|get_cells|get_pins|get_nets} $command]} {
            incr left_out
        } elseif {![string match current_design* $command]} {
            puts -nonewline $output $command
        }
        set command ""
    }
    close $input
    close $output
    read_sdc $scratch/${design}_${corner}_wrapper.sdc
    progress "wrapper constrained as the block, $left_out commands on the block's own cells left out"
    source $scratch/${design}_${corner}_budgets.tcl
    set slacks [port_slacks $budgeted]

    # Read the reference
    set reference {}
    set channel [open $scratch/${design}_${corner}_reference.tsv]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] port side slack
        dict set reference $port $side $slack
    }
    close $channel

    # Take out where a driver reaches a clock pin later than in the block
    # A timing model's pin is one lumped capacitance, while the block's driver sees the resistance of
    # the wire behind the pin shield part of it. Such a shift is the top's and no error of the model's
    # arcs, so it is reported and taken out: later at an output's launch adds hold and takes setup,
    # later at an input's capture takes hold and adds setup.
    source $scratch/${design}_${corner}_clock_pins.tcl
    set model_clock_pins [clock_pin_delays]
    set shifts {}
    dict for {name sides} $model_clock_pins {
        foreach side {min max} {
            dict set shifts $name $side [expr {[dict get $sides $side] - [dict get $block_clock_pins $name $side]}]
        }
        puts [format "views: %s model, %s pin: a driver reaches it %.1f ps (early) and %.1f ps (late) later than in the block" \
            $corner $name [dict get $shifts $name min] [dict get $shifts $name max]]
    }
    proc driver_shift {port direction side} {
        set key [expr {$direction eq "input" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $key [get_ports $port] -path_delay $side] 0]
        set clock [get_name [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]]
        switch "$direction $side" {
            "output min" { return [dict get $::shifts $clock min] }
            "output max" { return [expr {-[dict get $::shifts $clock max]}] }
            "input min" { return [expr {-[dict get $::shifts $clock max]}] }
            "input max" { return [dict get $::shifts $clock min] }
        }
    }

    # Take out where a driver reaches an input's pin later than in the block, for the same reason: the
    # input's wire inside the block shields part of its capacitance, which the model lumps at the pin.
    # The shift is read on the edge of the model's worst path at the port: later adds hold and takes setup.
    proc input_later {port side} {
        set worst {}
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] 0]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 1]} {
                set worst [list $edge $slack [get_property [lindex [get_property $path points] 0] arrival]]
            }
        }
        if {$worst eq ""} { error "views: no $side path from $port in the model" }
        lassign $worst edge slack arrival
        if {![dict exists $::block_input_pins $port $side $edge]} {
            error "views: no $side path from the $edge edge of $port in the block"
        }
        return [expr {$arrival - [dict get $::block_input_pins $port $side $edge]}]
    }
    proc input_shift {port side} {
        set later [input_later $port $side]
        return [expr {$side eq "max" ? -$later : $later}]
    }

    # Bound the shift at every input: a lumped pin is never reached earlier, and a shift beyond a few ps
    # would be a wrong pin capacitance in the model rather than the wire's shielding
    set failures 0
    set latest {}
    set earliest {}
    foreach port $budgeted {
        if {[get_property [get_ports $port] direction] ne "input"} continue
        foreach side {max min} {
            if {![dict exists $slacks $port $side]} continue
            set later [input_later $port $side]
            if {$latest eq "" || $later > [lindex $latest 0]} { set latest [list $later $port $side] }
            if {$earliest eq "" || $later < [lindex $earliest 0]} { set earliest [list $later $port $side] }
        }
    }
    set verdict [expr {[lindex $latest 0] <= $input_shift_limit && [lindex $earliest 0] >= -$input_shift_early ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "views: %s model, inputs: a driver reaches the model's pin from %.1f ps (%s, %s) to %.1f ps (%s, %s) later than the block's, bounds -%.1f/+%.1f ps %s" \
        $corner {*}$earliest {*}$latest $input_shift_early $input_shift_limit $verdict]

    # Compare each kind on the worst port of the model and on the worst port of the block
    set kinds {input max "setup at the inputs" input min "hold at the inputs" output max "setup at the outputs" output min "hold at the outputs"}
    foreach {direction side kind} $kinds {
        set both {}
        set missing {}
        foreach port $budgeted {
            if {[get_property [get_ports $port] direction] ne $direction} continue
            set in_model [dict exists $slacks $port $side]
            set in_block [dict exists $reference $port $side]
            if {$in_model && $in_block} {
                lappend both [list $port [dict get $slacks $port $side] [dict get $reference $port $side]]
            } elseif {$in_model != $in_block} {
                lappend missing $port
            }
        }
        if {[llength $missing]} {
            puts "views: $corner model, $kind: [llength $missing] ports timed in only one of model and block ([lrange $missing 0 4]) FAIL"
            incr failures
        }
        if {![llength $both]} {
            puts "views: $corner model, $kind: no port timed FAIL"
            incr failures
            continue
        }
        set below [expr {$direction eq "output" && $side eq "max" ? $output_setup_below_margin : $below_margin}]
        lassign [lindex [lsort -real -index 1 $both] 0] model_port model_slack model_reference
        lassign [lindex [lsort -real -index 2 $both] 0] block_port block_model block_slack
        set verdict PASS
        set model_shift [driver_shift $model_port $direction $side]
        set block_shift [driver_shift $block_port $direction $side]
        set model_input_shift 0.0
        set block_input_shift 0.0
        if {$direction eq "input"} {
            set model_input_shift [input_shift $model_port $side]
            set block_input_shift [input_shift $block_port $side]
        }
        foreach {slack reference_slack shift} [list $model_slack $model_reference [expr {$model_shift + $model_input_shift}] \
            $block_model $block_slack [expr {$block_shift + $block_input_shift}]] {
            set difference [expr {$slack - $shift - $reference_slack}]
            if {$difference > $above_margin || -$difference > $below} { set verdict FAIL }
        }
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "views: %s model, %s: model %.1f ps at %s (block %.1f), block %.1f ps at %s (model %.1f), clock driver shift %+.1f/%+.1f ps, input driver shift %+.1f/%+.1f ps, margin +%.0f/-%.0f ps %s" \
            $corner $kind $model_slack $model_port $model_reference $block_slack $block_port $block_model \
            $model_shift $block_shift $model_input_shift $block_input_shift $above_margin $below $verdict]
    }

    progress "$failures failures"
    if {$failures} { exit 1 }
}

# Read the views back
if {$view eq "check"} {
    set failures 0
    proc check {condition text} {
        if {![uplevel 1 [list expr $condition]]} {
            puts "views: FAIL $text"
            incr ::failures
        }
    }

    # Abstract: size, supply pins and the open keep-out
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $folder/$design.lef
    set master [[ord::get_db] findMaster $design]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { lappend supply_pins [$mterm getName] } else { lappend signal_pins [$mterm getName] }
    }
    progress [format "abstract %s: %.3f x %.3f um, %d signal pins, supplies %s" $design $width $height [llength $signal_pins] $supply_pins]
    check {[lsort $supply_pins] eq {VDD VSS}} "the abstract's supply pins are $supply_pins"

    set keepout_ux [expr {$width - $core_margin}]
    set keepout_uy [expr {$height - $core_margin}]
    set keepout [lmap value [list [expr {$keepout_ux - $keepout_size}] [expr {$keepout_uy - $keepout_size}] $keepout_ux $keepout_uy] {
        format %.3f $value
    }]
    set blocked {}
    set covered 0.0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
        if {$layer eq [lindex $keepout_layers 0]} { set covered [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}] }
        lassign $keepout kx0 ky0 kx1 ky1
        set inside [expr {$x0 < $kx1 - 1e-3 && $x1 > $kx0 + 1e-3 && $y0 < $ky1 - 1e-3 && $y1 > $ky0 + 1e-3}]
        if {$inside && $layer in $keepout_layers && $layer ni $blocked} { lappend blocked $layer }
    }
    check {![llength $blocked]} "the abstract blocks the keep-out {$keepout} on $blocked"
    set share [expr {$covered / ($width * $height)}]
    progress [format "abstract blocks %.1f%% of the die on %s" [expr {100 * $share}] [lindex $keepout_layers 0]]
    check {$share > 0.95} "the abstract leaves [format %.1f [expr {100 - 100 * $share}]]% of the die open on [lindex $keepout_layers 0]"

    # Constraints of each mode: one file with its units and both clocks, which sources and reads no other
    foreach sdc [list $folder/$design.sdc $folder/${design}_shift.sdc] {
        check {[file exists $sdc]} "no SDC view at $sdc"
        if {![file exists $sdc]} continue
        set found [file_commands $sdc]
        check {![llength $found]} "the SDC view sources or reads a file: [join $found {; }]"
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        check {[regexp -line {^set_units } $text]} "the SDC view [file tail $sdc] states no units"
        foreach clock {clk hclk} {
            check {[regexp -line "^create_clock -name $clock " $text]} "the SDC view [file tail $sdc] creates no clock $clock"
        }
        progress "SDC view $sdc: [llength [split $text \n]] lines, [llength $found] commands that source or read a file"
    }

    # Timing models: one per corner, each with every signal pin of the abstract
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $folder/${design}_$corner.lib
        set cell [get_lib_cells ${design}_$corner/$design]
        set missing [lmap pin $signal_pins { if {[$cell find_liberty_port $pin] ne "NULL"} continue; set pin }]
        check {![llength $missing]} "${design}_$corner.lib lacks [llength $missing] pins of the abstract: [lrange $missing 0 4]"
    }

    # Time a few outputs of each edge through the models, on an instance in a small wrapper
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend pins [list [$mterm getName] [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]]
    }
    set wrapper $scratch/${design}_views_check.v
    write_wrapper $wrapper $pins
    read_verilog $wrapper
    link_design ${design}_views_check

    # Count clock-to-output from the clock ports into the specification's load
    # The clocks are propagated, as at the top, so the tree inside the model counts in full.
    set outputs {seq_done_valid vrf_wr_valid vrf_rd_valid dc_req_valid ptw_req_valid csr_hreadyout csr_irq}
    create_clock -name clk -period 1250 [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
    set_propagated_clock [all_clocks]
    set_load 5 [get_ports $outputs]
    foreach port $outputs {
        set clock [expr {[string match csr_* $port] ? "hclk" : "clk"}]
        set_output_delay 0 -clock $clock [get_ports $port]
    }

    puts "views: clock-to-output (ps), late and early, slow and fast models"
    puts [format "views: %-16s %8s %8s %8s %8s %6s" port slow_late fast_late slow_early fast_early ratio]
    foreach port $outputs {
        set figures {}
        foreach side {max min} {
            foreach corner {slow fast} {
                set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $corner] 0]
                lappend figures [expr {$path eq "" ? "" : [get_property $path arrival]}]
            }
        }
        lassign $figures slow_late fast_late slow_early fast_early
        check {[llength [lsearch -all -exact $figures ""]] == 0} "$port has no arc from its clock in some model"
        if {[llength [lsearch -all -exact $figures ""]]} continue
        set ratio [expr {$fast_late / $slow_late}]
        puts [format "views: %-16s %8.1f %8.1f %8.1f %8.1f %6.2f" $port $slow_late $fast_late $slow_early $fast_early $ratio]
        # A fast model written with the slow libraries also loaded gets the slow clock-to-output.
        check {$ratio < 0.8} "$port: the fast model's clock-to-output is [format %.0f [expr {100 * $ratio}]]% of the slow model's"
        check {$fast_early < $slow_early} "$port: the fast model's early clock-to-output is not below the slow model's"
    }

    progress "$failures failures"
    if {$failures} { exit 1 }
}
