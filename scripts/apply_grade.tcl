#!/usr/bin/env tclsh
# Grade the kit's Liberty

if {[llength $argv] < 3} {
    puts stderr "usage: apply_grade.tcl GRADE OUTDIR \[slow|fast\] LIBERTY... \[fast LIBERTY...\]"
    exit 2
}
set argv [lassign $argv grade_file out_dir]
source $grade_file
file mkdir $out_dir

proc refuse {text} {
    puts stderr "apply_grade: $text"
    exit 1
}

proc read_liberty_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return [encoding convertfrom utf-8 $data]
}

# Picoseconds per unit of the library's time
proc time_scale {text path} {
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { refuse "$path: no time_unit" }
    expr {$unit eq "ns" ? 1000.0 : 1.0}
}

# Keep the smaller of the kit's limit and the grade's
proc tightened {line limit scale count_name} {
    upvar $count_name count
    if {![regexp {^(\s*(?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} { return $line }
    set wanted [expr {$limit / $scale}]
    if {$value <= $wanted} { return $line }
    incr count
    return "$head[format %.4g $wanted]$tail"
}

set corner slow
foreach path $argv {
    if {$path in {slow fast}} {
        set corner $path
        continue
    }
    set text [read_liberty_text $path]
    set scale [time_scale $text $path]
    set name [file rootname [file tail [regsub {\.gz$} $path ""]]]

    # Check that the slow corner covers the grade
    set typical [expr {[lsearch -exact $grade(typical_only) $name] >= 0}]
    if {$corner eq "slow" && !$typical} {
        if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]
            || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
            refuse "$name: no nominal corner"
        }
        if {$temperature < $grade(temperature_c)} {
            refuse "$name: characterised at $temperature C, below the grade's $grade(temperature_c) C"
        }
        if {$voltage > $grade(voltage_v)} {
            refuse "$name: characterised at $voltage V, above the grade's $grade(voltage_v) V"
        }
    }

    # Refuse a grade looser than the kit's own default
    if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> default]} {
        set kit_ps [expr {$default * $scale}]
        if {$grade(max_transition_ps) > $kit_ps || $grade(clock_transition_ps) > $kit_ps} {
            refuse "$name: the grade's transition limits ($grade(max_transition_ps) and $grade(clock_transition_ps) ps) would loosen the kit's $kit_ps ps"
        }
    }

    # Rewrite limits, clock pins to the clock limit
    set lines [split $text "\n"]
    set count 0
    set depth 0
    set pin_depth -1
    set limits {}
    set clock_pin 0
    set index -1
    foreach line $lines {
        incr index
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {[string first transition $line] >= 0} {
            if {[regexp {^\s*default_max_transition\s*:} $line]} {
                lset lines $index [tightened $line $grade(max_transition_ps) $scale count]
            } elseif {$pin_depth >= 0 && [regexp {^\s*max_transition\s*:} $line]} {
                lappend limits $index
            }
        } elseif {$pin_depth >= 0 && [regexp {^\s*clock\s*:\s*true} $line]} {
            set clock_pin 1
        } elseif {$opens && $pin_depth < 0 && [regexp {^\s*pin\s*\(} $line]} {
            set pin_depth $depth
            set limits {}
            set clock_pin 0
        }
        if {!$opens && !$closes} continue
        incr depth [expr {$opens - $closes}]
        if {$pin_depth >= 0 && $depth <= $pin_depth} {
            set limit [expr {$clock_pin ? $grade(clock_transition_ps) : $grade(max_transition_ps)}]
            foreach at $limits { lset lines $at [tightened [lindex $lines $at] $limit $scale count] }
            set pin_depth -1
        }
    }

    # Name the fast corner's copies apart, as a timer takes one library of each name
    set out_path [file join $out_dir $name.lib]
    if {$corner eq "fast"} {
        set index [lsearch -regexp $lines {^\s*library\s*\(}]
        lset lines $index [regsub {\(\s*([^) ]+)\s*\)} [lindex $lines $index] {(\1_fast)}]
        file mkdir [file join $out_dir fast]
        set out_path [file join $out_dir fast $name.lib]
    }
    set channel [open $out_path w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "apply_grade: $name, $corner corner: $count limits tightened[expr {$typical ? ", typical view" : ""}]"
}
