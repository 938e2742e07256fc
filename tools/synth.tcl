# Synthesis of vmu

set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Read libraries, standard cells first for the time unit and register files last
foreach library $env(SYNTH_LIBERTY) { read_liberty $library }
read_lef $env(SYNTH_LEF)
flow_source $env(SYNTH_RC)

# Bar the cells that the layout bars, and scan cells, which come in after the floorplan
source flow/kit.tcl
set_dont_use [concat $dont_use SDF*]

# Keep registers by name for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn register enables into clock gates where a release asks for it
if {[info exists env(SYNTH_CLOCK_GATE)] && $env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_CLOCK_GATE_BITS)
}

# Read the design
read_rtl -top vmu {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Report
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv

# Count cells by unit: registers and macros by name, other cells by the units whose inputs they feed
# The design is built flat, as equivalence proofs follow its stages only by flat names.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    return top
}
set sinks [dict create]
foreach cell [concat [all_registers -cells] [get_cells -filter "is_macro == true" *]] {
    dict lappend sinks [unit_of [get_full_name $cell]] $cell
}
set owner [dict create]
dict for {unit cells} $sinks {
    foreach cell [get_fanin -to [get_pins -of_objects $cells -filter "direction == input"] -only_cells] {
        set name [get_full_name $cell]
        dict set owner $name [expr {[dict exists $owner $name] && [dict get $owner $name] ne $unit ? "shared" : $unit}]
    }
    foreach cell $cells { dict set owner [get_full_name $cell] $unit }
}
set count [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "ports"}]
    dict incr count $unit
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + [get_property $cell area]}]
}
set channel [open $out/cells_by_unit.rpt w]
puts $channel [format "%-12s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts $channel [format "%-12s %8d %10.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
close $channel

# Write the netlist
write_netlist $out/vmu_synth.v
