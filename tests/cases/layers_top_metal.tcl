# one signal net gets a wire on TopMetal1
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
}
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
$encoder newPath $tech_layer ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
