# Hold checks 5 ps short, for the model check

# Copy the model with every hold constraint lowered
# Release 1.0's fast model, written on the layout tool's own extraction, read about 5 ps more hold
# at its worst input than sign-off, and this plants the same error.
set shortened $scratch/[file rootname [file tail $model_file]]_hold_short.lib
set input [open $model_file]
set output [open $shortened w]
set hold 0
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} { set hold [expr {$type eq "hold_rising"}] }
    if {[regexp {^\s*pin\(} $line]} { set hold 0 }

    # Lower each number between the quotes of a table row
    if {$hold && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set lowered [lmap value [split $numbers ,] { format %g [expr {$value - 5.0}] }]
        set line $head[join $lowered ,]$tail
        incr changed
    }
    puts $output $line
}
close $input
close $output

puts "models_hold_short: hold [file tail $model_file] $changed table rows 5 ps shorter"
set model_file $shortened
