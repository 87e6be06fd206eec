set expected {holds the spare flop}
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[3]}] getNet]
while {1} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
$inst rename ${spare_prefix}0_sdf_0
