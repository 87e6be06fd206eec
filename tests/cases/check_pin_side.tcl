set expected {pin odu_valid is on the south edge}
place_pin -pin_name odu_valid -layer M5 -location {50 0} -force_to_die_boundary
