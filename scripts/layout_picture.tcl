foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the macros and cells at this size. Cells named by PICTURE_HIGHLIGHT (patterns) are
# marked by an M9 obstruction 3 um around each, with the signal nets left out so that the marks show,
# since the picture has no other way to show cells by name. The database is not written back.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  lappend options -display_option {Nets/Signal false}
  set block [ord::get_db_block]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set layer [[[ord::get_db] getTech] findLayer M9]
  foreach inst [$block getInsts] {
    if {[lsearch -exact [lmap pattern $::env(PICTURE_HIGHLIGHT) {string match $pattern [$inst getName]}] 1] >= 0} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
  }
}
# Routes named by PICTURE_SEGMENTS (a file of 'x1 y1 x2 y2' lines in DEF units) are drawn the same way,
# as M8 obstructions 1 um wide along each segment.
if {[info exists ::env(PICTURE_SEGMENTS)] && $::env(PICTURE_SEGMENTS) ne ""} {
  set block [ord::get_db_block]
  set half [expr {[$block getDbUnitsPerMicron] / 2}]
  set layer [[[ord::get_db] getTech] findLayer M8]
  set file [open $::env(PICTURE_SEGMENTS)]
  set count 0
  foreach line [split [read $file] \n] {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line x1 y1 x2 y2
    odb::dbObstruction_create $block $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
      [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
    incr count
  }
  close $file
  if {$count == 0} {
    error "picture: no segments in $::env(PICTURE_SEGMENTS)"
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
