# Routed layout with slew, setup and hold misses, for the post-route repair

set block [ord::get_db_block]

# Find the data nets driven by a buffer or an inverter, by the span of their pins
set spans {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)x([0-9]+)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind drive vt]} continue
    if {$drive < 3} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend spans [list $span $driver $kind $vt]
}

# Give the six longest the weakest drive that the flow allows
foreach entry [lrange [lsort -integer -decreasing -index 0 $spans] 0 5] {
    lassign $entry span driver kind vt
    set weak [expr {$kind eq "BUF" ? "BUFx2_ASAP7_75t_$vt" : "INVx1_ASAP7_75t_$vt"}]
    set strong [[$driver getMaster] getName]
    $driver swapMaster [[ord::get_db] findMaster $weak]
    puts [format "eco_broken: %s from %s to %s, pins %.1f um apart" [$driver getName] $strong $weak [expr {double($span) / [$block getDbUnitsPerMicron]}]]
}

# Tighten the core clock's margins by 40 ps for setup and 10 ps for hold, which the layout meets by less
set_clock_uncertainty -setup 78 [get_clocks clk]
set_clock_uncertainty -hold 20 [get_clocks clk]
puts "eco_broken: core clock uncertainty raised to 78 ps for setup and 20 ps for hold"
