set expected {scan_en reaches}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    $enable disconnect
    $enable connect [odb::dbNet_create $block stray_enable]
    break
  }
}
