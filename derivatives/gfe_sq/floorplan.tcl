# OUTLINE
# A square core for a slot of about 1:1, sized from the netlist as for 1.1. The buffer rows end at the east
# core edge, so the FIFO column stands west of the field, and the shim pins stay within the band between
# the rows, beside the encoder.
set aspect_ratio       1.0
set buffer_field_start east
set shim_pins_in_band  1

# POWER GRID
# The grid of the second base of the 1.25 GHz grade: the input register files get a macro grid of their
# own with M5 and M6 straps at 1.35 um, and the core's M5 straps over the west logic get a second pair
# midway between the first.
set macro_grid_groups [list fifo_macros [list $fifo_master] \
  {width 0.216 spacing 0.072 pitch 1.35 offset 0.6} \
  {width 0.416 spacing 0.096 pitch 1.35 offset 0.3}]
set west_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 3.0 count 8}

# The floorplan's estimate reads highest on both rails around the read capture registers and the write
# queue's clock gates (x 140 to 180 um, y 80 to 120 um). M5 and M6 straps there get a second pair midway
# between the first too.
set hot_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 138.0 count 9}
set hot_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 78.813 count 9}

proc grade_pdn {} {
  foreach {layer strap} [list M5 $::west_strap_m5 M5 $::hot_strap_m5 M6 $::hot_strap_m6] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset] -number_of_straps [dict get $strap count]
  }
}

# IR ESTIMATE
# The block keeps 1.1's share of the drop, so that the top level's grid keeps the rest of the 3%.
set ir_limit_pct {VDD 2.47 VSS 1.11}
