# Placement

source [file join [file dirname [info script]] setup.tcl]
open_design global
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, load and fan-out, the scan enable tree included
repair_design -case_ports

# Repair setup on the estimated wires
repair_timing -setup

# Legalise
detailed_placement
check_placement

save_design place
write_def $build/place/$design.def
write_verilog $build/place/$design.v

# Summarise size, use and thresholds
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
puts [format "place: %d cells, %.1f%% SLVT, utilisation %.1f%%, die %.2f x %.2f um" $cells [expr {100.0 * $slvt / $cells}] \
    [expr {100 * $area / $core_area}] [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
