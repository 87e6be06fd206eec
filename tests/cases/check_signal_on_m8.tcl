set expected {has wire on M8}
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[0]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 30000 20000
$encoder end
