# Testbench run with a time limit

lassign $argv tag log
set plusargs [lrange $argv 2 end]
if {$log eq ""} {
    puts stderr "usage: sim_run.tcl TAG LOG \[PLUSARG ...\] (SIM_COMMAND and SIM_TIME_LIMIT in the environment)"
    exit 2
}
set start [clock milliseconds]

# Report a failure, with the end of the log where the testbench said nothing, and stop
proc fail {message} {
    global tag log shown
    if {!$shown && [file readable $log]} {
        set handle [open $log]
        set lines [split [string trimright [read $handle]] \n]
        close $handle
        foreach line [lrange $lines end-14 end] { puts "  $line" }
    }
    puts "$tag: FAIL, $message"
    exit 1
}

set shown 0
if {![info exists env(SIM_COMMAND)] || [string trim $env(SIM_COMMAND)] eq ""} {
    fail "no simulator command given"
}
set limit [expr {[info exists env(SIM_TIME_LIMIT)] ? $env(SIM_TIME_LIMIT) : 1800}]
file mkdir [file dirname $log]

# Run the simulator, keeping every line and showing the testbench's own
puts "$tag: simulating, at most $limit s, log $log"
set command [list timeout $limit {*}$env(SIM_COMMAND) {*}$plusargs]
set output [open $log w]
set simulation [open |[concat $command [list 2>@1]] r]
set verdict ""
while {[gets $simulation line] >= 0} {
    puts $output $line
    flush $output
    if {[string match "$tag: *" $line]} {
        puts $line
        flush stdout
        incr shown
        regexp "^$tag: (PASS|FAIL)" $line -> verdict
    }
}
close $output

# Judge by the exit status and the testbench's verdict
if {[catch {close $simulation} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} { fail "the simulator did not run ($message)" }
    set status [lindex $code end]
    if {$status == 124} { fail "the simulation ran out of its $limit s" }
    fail "the simulation ended with status $status"
}
if {$verdict ne "PASS"} { fail "the testbench ended without its verdict" }
puts "$tag: PASS in [expr {([clock milliseconds] - $start) / 1000}] s"
