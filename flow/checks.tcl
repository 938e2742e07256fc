# Flow checks on a saved stage

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
open_design $stage
if {[info exists ::env(CHECK_BREAK)]} { source $::env(CHECK_BREAK) }
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    puts "check: FAIL $text"
    incr ::failures
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Every macro is fixed inside the core, off the keep-out and clear of the others
set core [$block getCoreArea]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$macro getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        if {[overlap $box [$other getBBox]]} { fail "macro $name overlaps [$other getName]" }
    }
    foreach blocked $blockages {
        if {[overlap $box $blocked]} { fail "macro $name overlaps a placement blockage" }
    }
}

# Every supply pin is on a supply net, and each supply net is one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { fail "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $type] net" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net grid: $message" }
}

# Every endpoint is constrained
check_setup -verbose -unconstrained_endpoints > $build/$stage/unconstrained_$mode.rpt
set channel [open $build/$stage/unconstrained_$mode.rpt]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} { fail "$mode: unconstrained endpoints, see $build/$stage/unconstrained_$mode.rpt" }

puts "check: $stage $mode: [llength $macros] macros, $failures failures"
if {$failures} { exit 1 }
