set expected {supply pins are not connected}
set inst [lindex [macros_of $fifo_master] 0]
[$inst findITerm VDD] disconnect
check_supplies -floorplanning
