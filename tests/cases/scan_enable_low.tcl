# Scan enable held low at one flip-flop

# The trace follows scan inputs alone and still finds every chain whole, so only the
# simulation can see that this flip-flop captures its functional input while shifting.
lassign $argv netlist broken
set handle [open $netlist]
set text [read $handle]
close $handle

# Tie the scan enable of the first commit flip-flop low
if {![regexp -indices {\n\s*SDFH\w*\s+\\u_commit\.[^;]*;} $text range]} {
    error "no scan flip-flop of u_commit in $netlist"
}
set statement [string range $text {*}$range]
if {![regsub {\.SE\(\s*[^()]*?\s*\)} $statement {.SE(1'b0)} edited]} {
    error "no scan enable in [string trim $statement]"
}
puts "scan_enable_low: [lindex [regexp -inline {\\u_commit\.\S+} $statement] 0] has its scan enable tied low"

set handle [open $broken w]
puts -nonewline $handle [string replace $text {*}$range $edited]
close $handle
