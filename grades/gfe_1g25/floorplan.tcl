# OUTLINE
# The core of 1.1 (5,517 sites by 69 rows of 2.16 um), so that the pins, the macros, the power grid and
# the abstract are those of views/gfe.lef.
set core_size [list [expr {5517 * $site_width}] [expr {69 * $core_margin}]]

# PINS
# Each signal pin stands where the abstract of 1.1 has it (layer and shape), placed again after the
# stock pin placement, which follows the netlist.
set pin_abstract views/gfe.lef

proc grade_pins {} {
  set lef [open $::pin_abstract]
  set pin ""
  set signal 0
  set layer ""
  set placed 0
  foreach line [split [read $lef] \n] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set signal 0
        set layer ""
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && $signal && $layer ne ""} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          place_pin -pin_name $pin -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
          incr placed
          set pin ""
        }
      }
    }
  }
  close $lef
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pins: $placed of $signals signal pins placed from $::pin_abstract"
  }
  puts "pins: $placed signal pins placed as in $::pin_abstract"
}

# POWER GRID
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

proc grade_pdn {} {
  set strap $::west_strap_m5
  add_pdn_stripe -grid core -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -number_of_straps [dict get $strap count]
}
