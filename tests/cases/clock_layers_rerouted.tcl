# Clock trunk rerouted below M6, for the clock layer report

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Route the net below the root buffer of hclk on M2 and M3, from its driver across to its first load
set root [[lindex [[[$block findBTerm hclk] getNet] getITerms] 0] getInst]
set net [[$root findITerm Y] getNet]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
lassign [lmap iterm [$net getITerms] { $iterm getBBox }] from to
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [$from xCenter] [$from yCenter]
$encoder addPoint [$to xCenter] [$from yCenter]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [$to xCenter] [$from yCenter]
$encoder addPoint [$to xCenter] [$to yCenter]
$encoder end
puts "clock_layers_rerouted: trunk [$net getName]"
