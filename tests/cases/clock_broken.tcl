# Register file clock and cells off their targets, for the clock report

set block [ord::get_db_block]
set db [ord::get_db]

# Clock the byte-enable register file through four weak buffers behind its own leaf
set macro [$block findInst u_sb.u_be.u_macro]
set net [[$macro findITerm rclk] getNet]
lassign [$macro getLocation] x y
set weak [$db findMaster BUFx2_ASAP7_75t_L]
foreach stage {1 2 3 4} {
    set buffer [odb::dbInst_create $block $weak clock_broken_delay$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [expr {$stage < 4 ? "clock_broken_delay$stage" : "clock_broken_late"}]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
foreach pin {rclk wclk} {
    [$macro findITerm $pin] disconnect
    [$macro findITerm $pin] connect $net
}
puts "clock_broken: macro [$macro getName]"

# Swap every second logic cell outside the trees to its SLVT twin
set turn 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem]} continue
    if {![llength [get_lib_cells -quiet */${stem}SL]]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked || [incr turn] % 2} continue
    $inst swapMaster [$db findMaster ${stem}SL]
}
puts "clock_broken: slvt cells"
