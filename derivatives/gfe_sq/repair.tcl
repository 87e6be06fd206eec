# REMAPPED CELLS
# Setup repair may rebuild a cone of logic that holds a tight cell of the spare plan, so the cells that
# carry each removed cell are logged for the spare check, as in the grade. Repair itself stays LVT.
source flow/remap.tcl

# SCAN ENABLE AT ITS PIN
# The enable tree's root stands far inside the core, and the first trial's port wire of 58 um made the
# shift-mode hold figure of the timing model 2.03 ps better than the flat netlist's. A buffer at the pin
# keeps the port's wire short. It is put in once, in the repair stage behind the tree.
set port_buffer_master BUFx4_ASAP7_75t_L

proc port_buffer {port} {
  set block [ord::get_db_block]
  set name ${port}_port_buffer
  if {[$block findInst $name] ne "NULL"} {
    return
  }
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set net [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_master] $name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
  $buffer setPlacementStatus PLACED
  global_connect
  puts "repair: $port buffered at its pin by $name"
}

proc grade_before_setup_repair {} {
  port_buffer scan_en
  remap_record
}

proc grade_after_setup_repair {} {
  remap_log
}

# ROUTE
# In the fixed core the delineation loop misses setup on the global routes by 17 and 20 ps at two
# endpoints (37 ps in all), after the west strip's congestion detours. Detailed routing starts from 25 ps,
# and the ECO stage repairs setup on the routed design with sign-off's slack the judge.
set route_setup_floor -25
