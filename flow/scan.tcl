# Scan flip-flop swap

source [file join [file dirname [info script]] setup.tcl]
open_design pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each flip-flop for its scan twin under the same name
# The database cannot swap masters with other pins, so the twin is made anew and takes over the nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_twin [dict create {*}$scan_flops]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twin [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin [$master getName]]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# Open the clock gates that synthesis inferred, whose test enable it tied low, in shift
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set driver [[$enable getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $enable disconnect
    $enable connect $scan_enable
    incr opened
}
global_connect
puts "scan: $swapped flip-flops swapped, $opened inferred clock gates opened by the scan enable"

# Check that no flip-flop is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} { incr plain }
}
if {$plain} { error "scan: $plain flip-flops have no scan twin" }

save_design scan
