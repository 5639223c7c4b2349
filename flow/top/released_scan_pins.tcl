# Scan pins of the top's own chains in release 1.1

# Put them back where release 1.1 had them, since the chains' pins follow the placement, which
# new partition views move. The lines come from scripts/released_pins.py on release 1.1's routed DEF.
place_pin -pin_name {scan_in[60]} -layer M5 -location {2.412 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_in[61]} -layer M5 -location {5.628 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_in[62]} -layer M5 -location {110.412 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_in[63]} -layer M5 -location {175.02 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_in[64]} -layer M5 -location {223.788 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_in[65]} -layer M5 -location {383.676 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_in[66]} -layer M5 -location {385.5 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_in[67]} -layer M5 -location {139.356 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[60]} -layer M5 -location {3.036 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[61]} -layer M5 -location {6.204 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[62]} -layer M5 -location {111.036 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[63]} -layer M5 -location {175.788 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[64]} -layer M5 -location {224.604 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[65]} -layer M5 -location {384.252 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[66]} -layer M5 -location {385.788 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {scan_out[67]} -layer M5 -location {139.74 0.042} -pin_size {0.024 0.084}
