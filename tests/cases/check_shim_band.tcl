set expected {pin shim_valid\[0\] lies outside the band}
set shim_pins_in_band 1
place_pin -pin_name {shim_valid[0]} -layer M4 -location {302.24 5.0} -force_to_die_boundary
