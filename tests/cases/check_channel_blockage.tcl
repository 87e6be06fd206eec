set expected {channel blockages}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
