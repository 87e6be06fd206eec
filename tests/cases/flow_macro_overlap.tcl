set expected {overlaps}
set buffers [macros_of $buffer_master]
set moved [lindex $buffers 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $buffers 0] getLocation]
$moved setPlacementStatus FIRM
check_macros
