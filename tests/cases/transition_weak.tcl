# Weak driver on a clock leaf, for the transition report

set block [ord::get_db_block]
set db [ord::get_db]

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
