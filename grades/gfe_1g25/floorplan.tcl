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
source flow/second_base_grid.tcl
