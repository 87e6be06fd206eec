set expected {enters the keep-out}
set descriptor [lindex [macros_of $descriptor_master] 0]
$descriptor setPlacementStatus PLACED
$descriptor setOrigin [expr {[lindex [$descriptor getOrigin] 0] + [dbu 1.5]}] [lindex [$descriptor getOrigin] 1]
