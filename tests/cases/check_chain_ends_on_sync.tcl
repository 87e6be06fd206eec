set expected {ends on the synchronizer first stage}
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[9]}] getNet]
while {1} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
$inst rename "u_regs.u_moved_sync.meta\$_DFF_P_"
