# An input pin with four times its capacitance, for the model check

# Copy the model with the capacitance of seq_kill_valid, the input that loads most wire inside the
# block, made four times larger. A driver then reaches the pin far later than the block's, which the
# model check must call a wrong pin capacitance and not the shielding of the input's wire.
set widened $scratch/[file rootname [file tail $model_file]]_pin_cap.lib
set input [open $model_file]
set output [open $widened w]
set inside 0
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} { set inside [expr {$name eq "seq_kill_valid"}] }
    if {$inside && [regexp {^(\s*(?:rise_|fall_)?capacitance\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
        set line $head[format %g [expr {4.0 * $value}]]$tail
        incr changed
    }
    if {$inside && [regexp {^(\s*(?:rise_|fall_)capacitance_range\s*\()([^,]+),([^)]+)(\).*)$} $line -> head low high tail]} {
        set line $head[format %g [expr {4.0 * $low}]],[format %g [expr {4.0 * $high}]]$tail
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {$changed != 5} { error "models_pin_cap: expected 5 capacitance lines of seq_kill_valid, changed $changed" }

puts "models_pin_cap: seq_kill_valid in [file tail $model_file] with $changed capacitance lines four times larger"
set model_file $widened
