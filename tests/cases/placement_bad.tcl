# Pin order of the placement check case, with the request pin on the west edge
place_pin -pin_name {clk} -layer M5 -location {30.0 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {req_valid} -layer M4 -location {0.042 26.0} -pin_size {0.084 0.024}
place_pin -pin_name {res_valid} -layer M4 -location {99.958 30.0} -pin_size {0.084 0.024}
place_pin -pin_name {ring_in_valid} -layer M5 -location {50.0 59.958} -pin_size {0.024 0.084}
