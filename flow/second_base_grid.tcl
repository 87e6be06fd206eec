# POWER GRID OF THE GRADE'S SECOND BASE
# Sourced by the overlays that start from this grid.
# The worst static drop lies on the input register files in the west column (2.59% on VDD with the grid
# of 1.1 at 800 ps), which draw the most current of any macro. Their M5 and M6 straps are twice as dense
# as the other macros', for twice the vias down to their M4 stripes; the M7 to M9 straps, which are the
# abstract's pin shapes, stay as they are.
set macro_grid_groups [list fifo_macros [list $fifo_master] \
  {width 0.216 spacing 0.072 pitch 1.35 offset 0.6} \
  {width 0.416 spacing 0.096 pitch 1.35 offset 0.3}]

# With that, the worst VSS node is in the logic just east of the register files (x 20 to 40 um, 1.17%
# on VSS). The core's M5 straps there get a second pair midway between the first, over the first eight
# pitches of the core.
set west_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 3.0 count 8}

# Core straps added to the grid, a layer and a strap each; an overlay may append more.
set extra_core_straps [list M5 $west_strap_m5]

proc grade_pdn {} {
  foreach {layer strap} $::extra_core_straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset] -number_of_straps [dict get $strap count]
  }
}
