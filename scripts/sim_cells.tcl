# Cell models for gate-level simulation

lassign $argv out_dir
set models [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $models]} {
    puts stderr "usage: sim_cells.tcl OUT_DIR KIT_MODEL.v ..."
    exit 2
}
file mkdir $out_dir

# Read every RVT module with its pins and its function
set cells [dict create]
foreach model $models {
    set handle [open $model]
    set name ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^module\s+(\w+)_ASAP7_75t_R\M} $line -> name]} {
            set inputs {}
            set outputs {}
            set function {}
            set in_function 0
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
            foreach port [split [string map {" " "" "\t" ""} $names] ,] { lappend ${direction}s $port }
        } elseif {[string match "*// Function*" $line]} {
            set in_function 1
        } elseif {$in_function && [string trim $line] eq ""} {
            if {[llength $function]} { set in_function 0 }
        } elseif {$in_function} {
            lappend function [string trim $line]
        } elseif {[string match endmodule* $line]} {
            set kind cell
            if {[llength $inputs] == 1 && [llength $function] == 1} {
                if {[string match "buf *" [lindex $function 0]]} { set kind buffer }
                if {[string match "not *" [lindex $function 0]]} { set kind inverter }
            }
            dict set cells $name [dict create inputs $inputs outputs $outputs kind $kind]
            set name ""
        }
    }
    close $handle
}
if {[dict size $cells] == 0} {
    puts stderr "sim_cells: no cell models found"
    exit 1
}

# Write one module for each LVT and SLVT cell, holding its RVT twin
# The kit models its RVT cells alone, and the other flavours differ from them only in timing.
set handle [open [file join $out_dir cell_flavours.v] w]
puts $handle "`timescale 1ns/10ps"
dict for {name pins} $cells {
    set ports [concat [dict get $pins outputs] [dict get $pins inputs]]
    set connections [join [lmap port $ports { string cat . $port ( $port ) }] ", "]
    foreach flavour {L SL} {
        puts $handle ""
        if {[llength $ports]} {
            puts $handle "module ${name}_ASAP7_75t_$flavour ([join $ports {, }]);"
        } else {
            puts $handle "module ${name}_ASAP7_75t_$flavour;"
        }
        foreach direction {outputs inputs} {
            if {[llength [dict get $pins $direction]]} {
                puts $handle "  [string trimright $direction s] [join [dict get $pins $direction] {, }];"
            }
        }
        if {[llength $ports]} {
            puts $handle "  ${name}_ASAP7_75t_R rvt ($connections);"
        }
        puts $handle "endmodule"
    }
}
close $handle

# Write every flavour's pins and kind for the chain trace
set handle [open [file join $out_dir cell_table.tcl] w]
dict for {name pins} $cells {
    foreach flavour {R L SL} {
        puts $handle [list dict set cell_table ${name}_ASAP7_75t_$flavour $pins]
    }
}
close $handle

set buffers [llength [lmap name [dict keys $cells] { if {[dict get $cells $name kind] ne "cell"} { set name } else continue }]]
puts "sim_cells: [dict size $cells] cells, $buffers of them buffers or inverters, written to $out_dir"
