set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# FRAME BUFFER
# Sorted by name, every four macros form one word group. Groups 0 and 1 stand along the south edge and
# groups 2 and 3 along the north edge, west to east, and each pair faces its pins across a channel.
set buffers [macros_of $buffer_master]
if {[llength $buffers] != 16} {
  error "macros: expected 16 $buffer_master, found [llength $buffers]"
}
set buffer_width [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]
set pair_width [expr {2 * $buffer_width + $buffer_channel}]
if {$buffer_field_start eq "east"} {
  set field_x0 [snap [expr {$core_x1 - 4 * $pair_width - $site_width / 2}] $site_width]
} else {
  set field_x0 [snap [expr {$core_x0 + $buffer_field_start * ($core_x1 - $core_x0)}] $site_width]
}
set field_x1 [expr {$field_x0 + 4 * $pair_width}]
if {$field_x1 > $core_x1} {
  error "macros: the buffer field ends at $field_x1 um, past the core edge at $core_x1 um"
}
set south_y $core_y0
set north_y [expr {$core_y1 - $buffer_height}]

set channels {}
set index 0
foreach inst $buffers {
  set slot [expr {$index % 8}]
  set pair [expr {$slot / 2}]
  set pair_x [expr {$field_x0 + $pair * $pair_width}]
  set y [expr {$index < 8 ? $south_y : $north_y}]
  if {$slot % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $y] -orientation MY -exact
    lappend channels [list [expr {$pair_x + $buffer_width}] $y]
  } else {
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$pair_x + $buffer_width + $buffer_channel}] $y] -orientation R0 -exact
  }
  incr index
}

# CHANNELS
# No cell stands in a channel, under the pin edges. A soft blockage keeps the placer off each mouth
# and still lets legalization and repair put buffers there.
foreach channel $channels {
  lassign $channel x y
  set x1 [expr {$x + $buffer_channel}]
  create_blockage -region [list $x $y $x1 [expr {$y + $buffer_height}]]
  if {$y == $south_y} {
    set mouth [list $x [expr {$y + $buffer_height}] $x1 [expr {$y + $buffer_height + $macro_halo + $mouth_depth}]]
  } else {
    set mouth [list $x [expr {$y - $macro_halo - $mouth_depth}] $x1 $y]
  }
  create_blockage -region $mouth -soft
}

# INPUT FIFO
# One column near the west edge, pins facing east to the delineation. The clk_otn write logic
# west of it reaches the write pins over the macros on M5 and M6.
set fifos [macros_of $fifo_master]
if {[llength $fifos] != 6} {
  error "macros: expected 6 $fifo_master, found [llength $fifos]"
}
set fifo_height [um [[[lindex $fifos 0] getMaster] getHeight]]
set column_height [expr {6 * $fifo_height + 5 * $fifo_gap}]
set column_x [snap [expr {$core_x0 + $fifo_column_offset}] $site_width]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] $macro_grid]
foreach inst $fifos {
  place_macro -macro_name [$inst getName] -location [list $column_x $column_y] -orientation MY -exact
  set column_y [expr {$column_y + $fifo_height + $fifo_gap}]
}

# DESCRIPTORS
# In the central band, halfway between the middle of the buffer field and the east edge.
set descriptor [macros_of $descriptor_master]
if {[llength $descriptor] != 1} {
  error "macros: expected 1 $descriptor_master, found [llength $descriptor]"
}
set master [[lindex $descriptor 0] getMaster]
set x [expr {(($field_x0 + $field_x1) / 2 + $core_x1) / 2 - [um [$master getWidth]] / 2}]
set y [expr {($core_y0 + $core_y1 - [um [$master getHeight]]) / 2}]
place_macro -macro_name [[lindex $descriptor 0] getName] \
  -location [list [snap $x $site_width] [snap $y $macro_grid]] -orientation R0 -exact

foreach inst [concat $buffers $fifos $descriptor] {
  $inst setPlacementStatus FIRM
}
