# Weak drivers on a long data net and on a clock leaf, for the transition report

set block [ord::get_db_block]
set db [ord::get_db]

# Find the data net with the most loads behind a buffer or inverter
set widest ""
set most 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} continue
    if {$loads > $most} {
        set most $loads
        set widest $net
    }
}

# Drive it with the weakest cell of its kind
set driver [lindex [lmap iterm [$widest getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
set weak [expr {[string match BUF* [[$driver getMaster] getName]] ? "BUFx2_ASAP7_75t_R" : "INVx1_ASAP7_75t_R"}]
$driver swapMaster [$db findMaster $weak]
puts "transition_weak: data [$widest getName]"

# Drive the clock leaf with the most registers from a small buffer
set leaf ""
set most 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [llength [$net getITerms]]
    if {$loads > $most} {
        set most $loads
        set leaf $net
    }
}
set driver [lindex [lmap iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
$driver swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
puts "transition_weak: clock [$leaf getName]"
