set block [ord::get_db_block]

proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# CLOCK PINS
# clk_otn under the input stage, clk_core at the west end of the south macro row.
set fifo_width [um [[[lindex $fifos 0] getMaster] getWidth]]
place_pin -pin_name clk_otn -layer $pin_ver_layer \
  -location [list [expr {$column_x + $fifo_width / 2}] 0] -force_to_die_boundary
place_pin -pin_name clk_core -layer $pin_ver_layer -location [list $field_x0 0] -force_to_die_boundary

# EDGES
# Data flows west to east. The register port, scan, resets and clk_reg share the south edge west of
# the buffer field.
set_io_pin_constraint -pin_names [ports_matching odu_*] -region left:*
if {$shim_pins_in_band} {
  set_io_pin_constraint -pin_names [ports_matching shim_*] \
    -region right:[expr {$south_y + $buffer_height + $macro_halo}]-[expr {$north_y - $macro_halo}]
} else {
  set_io_pin_constraint -pin_names [ports_matching shim_*] -region right:*
}
set_io_pin_constraint -pin_names [ports_matching reg_* scan_* rst_* clk_reg] \
  -region bottom:[expr {$core_x0 + $pin_corner_space}]-[expr {$field_x0 - $macro_halo}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_space

flow_hook pins
