# OUTLINE
# A square core for a slot of about 1:1. The core is fixed at 3,913 sites by 97 rows of 2.16 um, the size
# that the 1.5 netlist took at 52%, so that the die stays within its 46,400 um2 and the abstract within the
# slot. The cells of the mended RTL fill it to 54.8% after global placement and 56.1% with the tree and
# the repair buffers of the final layout, so the check holds both to 0.55. The buffer rows end at the east
# core edge, so the FIFO column stands west of the field, and the shim pins stay within the band between
# the rows, beside the encoder.
set core_size          [list [expr {3913 * $site_width}] [expr {97 * $core_margin}]]
set target_utilization 0.55
set aspect_ratio       1.0
set buffer_field_start east
set shim_pins_in_band  1

# POWER GRID
# The grid of the grade's second base, and the M5 and M6 straps over the strip where the floorplan's
# estimate reads highest on both rails, around the read capture registers and the write queue's clock
# gates (x 140 to 180 um, y 80 to 120 um), get a second pair midway between the first too.
source flow/second_base_grid.tcl
set hot_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 138.0 count 9}
set hot_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 78.813 count 9}
lappend extra_core_straps M5 $hot_strap_m5 M6 $hot_strap_m6

# IR ESTIMATE
# The block keeps 1.1's share of the drop, so that the top level's grid keeps the rest of the 3%.
set ir_limit_pct {VDD 2.47 VSS 1.11}
