foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the macros and cells at this size. Cells named by PICTURE_HIGHLIGHT (a pattern) are
# marked by an M9 obstruction 3 um around each, with the signal nets left out so that the marks show,
# since the picture has no other way to show cells by name. The database is not written back.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  lappend options -display_option {Nets/Signal false}
  set block [ord::get_db_block]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set layer [[[ord::get_db] getTech] findLayer M9]
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_HIGHLIGHT) [$inst getName]]} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
