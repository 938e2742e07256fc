# Scan chain stitching by location

source [file join [file dirname [info script]] chains.tcl]

# Core clock flip-flops on chains 0 to 6, fabric clock flip-flops on chain 7
set core_flops [scan_flops_of clk]
set fabric_flops [scan_flops_of hclk]
set chain_band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set chains [split_even [serpentine $core_flops $chain_band] $core_chains]
lappend chains [serpentine $fabric_flops $chain_band]

set domains [concat [lrepeat $core_chains $core_flops] [list $fabric_flops]]
set stitched 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [safe_tail [lindex $chains $index] [lindex $domains $index]]
    stitch_chain $index $chain
    puts "stitch: chain $index, [llength $chain] flip-flops"
    incr stitched [llength $chain]
}

# Check that every scan flip-flop is on a chain
set total 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $scan_cells} { incr total } }
if {$stitched != $total} { error "stitch: [expr {$total - $stitched}] scan flip-flops are on no chain" }
