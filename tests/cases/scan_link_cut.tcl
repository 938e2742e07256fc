# One chain cut at a flip-flop's scan input

lassign $argv netlist broken
set handle [open $netlist]
set text [read $handle]
close $handle

# Tie the scan input of the first commit flip-flop low
if {![regexp -indices {\n\s*SDFH\w*\s+\\u_commit\.[^;]*;} $text range]} {
    error "no scan flip-flop of u_commit in $netlist"
}
set statement [string range $text {*}$range]
if {![regsub {\.SI\(\s*[^()]*?\s*\)} $statement {.SI(1'b0)} edited]} {
    error "no scan input in [string trim $statement]"
}
puts "scan_link_cut: [lindex [regexp -inline {\\u_commit\.\S+} $statement] 0] has its scan input tied low"

set handle [open $broken w]
puts -nonewline $handle [string replace $text {*}$range $edited]
close $handle
