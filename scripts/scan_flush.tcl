# Scan chain flush

lassign $argv netlist out_dir cell_table_file
if {$cell_table_file eq ""} {
    puts stderr "usage: scan_flush.tcl NETLIST OUT_DIR CELL_TABLE (SIM_COMMAND and SIM_TIME_LIMIT in the environment)"
    exit 2
}
set start [clock milliseconds]

# Report a failure and stop
proc fail {message} {
    puts "scan_flush: FAIL, $message"
    exit 1
}

foreach file [list $netlist $cell_table_file] {
    if {![file readable $file]} { fail "missing file $file" }
}
file mkdir $out_dir
source $cell_table_file

# Chains by the scan plan: seven on the core clock, one on the fabric clock
set chain_clocks {clk clk clk clk clk clk clk hclk}

# Read the instances of flip-flops, clock gates, buffers and inverters
puts "scan_flush: reading $netlist"
set handle [open $netlist]
set text [read $handle]
close $handle

set loads [dict create]
set drivers [dict create]
set instances [dict create]
set scan_flops {}
set plain_flops {}
set assigns 0
foreach statement [split $text ";"] {
    if {[regexp {^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$} $statement -> output input]} {
        set name "assign [incr assigns]"
        dict set instances $name [dict create kind buffer pins [dict create A $input] output $output]
        dict lappend loads $input [list $name]
        dict set drivers $output [list $name A]
        continue
    }
    if {![regexp {^\s*(\w+)\s} $statement -> cell] || ![dict exists $cell_table $cell]} continue
    set inputs [dict get $cell_table $cell inputs]
    set outputs [dict get $cell_table $cell outputs]
    set kind [dict get $cell_table $cell kind]
    if {$kind eq "cell" && "CLK" ni $inputs} continue
    if {![regexp {^\s*\w+\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> name body]} continue
    if {"SI" in $inputs} {
        set kind scan_flop
        lappend scan_flops $name
    } elseif {"D" in $inputs} {
        lappend plain_flops $name
        continue
    } elseif {"GCLK" in $outputs} {
        set kind clock_gate
    } elseif {$kind eq "cell"} {
        continue
    }
    set pins [dict create]
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
        dict set pins $pin $net
    }
    set output [lmap pin $outputs { if {[dict exists $pins $pin]} { dict get $pins $pin } else continue }]
    dict set instances $name [dict create kind $kind pins $pins output [lindex $output 0]]

    # Index the pins that a chain or a clock passes through
    switch $kind {
        scan_flop {
            if {[dict exists $pins SI]} { dict lappend loads [dict get $pins SI] [list $name] }
        }
        buffer - inverter {
            set input [lindex $inputs 0]
            if {[dict exists $pins $input]} { dict lappend loads [dict get $pins $input] [list $name] }
            dict set drivers [lindex $output 0] [list $name $input]
        }
        clock_gate {
            dict set drivers [lindex $output 0] [list $name CLK]
        }
    }
}
unset text
puts "scan_flush: [llength $scan_flops] scan flip-flops, [llength $plain_flops] flip-flops without scan"
if {[llength $plain_flops]} { fail "flip-flops without scan, such as [lindex $plain_flops 0]" }

# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
proc reached {net} {
    global loads instances
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[regexp {^scan_out\[(\d+)\]$} $net]} { lappend found [list port $net $inverted] }
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            set name [lindex $load 0]
            set instance [dict get $instances $name]
            switch [dict get $instance kind] {
                scan_flop { lappend found [list flop $name $inverted] }
                buffer { lappend pending [list [dict get $instance output] $inverted] }
                inverter { lappend pending [list [dict get $instance output] [expr {!$inverted}]] }
            }
        }
    }
    return $found
}

# Find the clock port behind a flip-flop through the tree's buffers, inverters and gates
proc clock_root {name} {
    global drivers instances
    set net [dict get $instances $name pins CLK]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net in {clk hclk}} { return $net }
        if {![dict exists $drivers $net]} { return "none ($net)" }
        lassign [dict get $drivers $net] driver pin
        set net [dict get $instances $driver pins $pin]
    }
    return "none (loop)"
}

# Trace each chain from its scan input to its scan output
set plusargs {}
set on_chain [dict create]
set handle [open [file join $out_dir chains.txt] w]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set net "scan_in\[$chain\]"
    set name ""
    set inverted 0
    set length 0
    set clocks {}
    while 1 {
        set found [reached $net]
        if {[llength $found] != 1} {
            set where [expr {$length ? "after flip-flop $length ($name)" : "at its scan input"}]
            if {![llength $found]} { fail "chain $chain ends $where without reaching a scan output" }
            fail "chain $chain forks $where to [join [lmap item $found { lindex $item 1 }] {, }]"
        }
        lassign [lindex $found 0] type name path_inverted
        set inverted [expr {$inverted ^ $path_inverted}]
        if {$type eq "port"} {
            if {$name ne "scan_out\[$chain\]"} { fail "chain $chain ends on $name" }
            break
        }
        if {[dict exists $on_chain $name]} { fail "chain $chain meets $name a second time" }
        dict set on_chain $name $chain
        incr length
        puts $handle [list $chain $length $name]
        dict incr clocks [clock_root $name]

        # Step through the flip-flop, which inverts when its output is QN
        set pins [dict get $instances $name pins]
        if {[dict exists $pins Q]} {
            set net [dict get $pins Q]
        } elseif {[dict exists $pins QN]} {
            set net [dict get $pins QN]
            set inverted [expr {!$inverted}]
        } else {
            fail "chain $chain ends at $name, whose output drives nothing"
        }
    }
    set clock [lindex $chain_clocks $chain]
    set word [expr {$inverted ? "inverting" : "not inverting"}]
    puts "scan_flush: chain $chain, $length flip-flops on [join [dict keys $clocks] {, }], $word"
    if {[dict keys $clocks] ne [list $clock]} { fail "chain $chain must hold $clock flip-flops only" }
    lappend plusargs "+scan_length_$chain=$length" "+scan_invert_$chain=$inverted"
}
close $handle

# Check that every scan flip-flop is on a chain
set missing [lmap name $scan_flops { if {[dict exists $on_chain $name]} continue else { set name } }]
if {[llength $missing]} {
    fail "[llength $missing] scan flip-flops are on no chain, such as [lindex $missing 0]"
}
puts "scan_flush: traced in [expr {([clock milliseconds] - $start) / 1000}] s"

# Shift a pattern through every chain in the simulator
set run [file join [file dirname [info script]] sim_run.tcl]
if {[catch {exec tclsh $run scan [file join $out_dir simulation.log] {*}$plusargs >@stdout 2>@stderr}]} {
    fail "the simulation did not pass"
}

set seconds [expr {([clock milliseconds] - $start) / 1000}]
puts "scan_flush: PASS, [dict size $on_chain] flip-flops on [llength $chain_clocks] chains, $seconds s"
