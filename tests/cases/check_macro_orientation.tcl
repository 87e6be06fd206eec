set expected {is R0, planned MY}
set macro [lindex [macros_of $buffer_master] 2]
$macro setPlacementStatus PLACED
$macro setOrient R0
