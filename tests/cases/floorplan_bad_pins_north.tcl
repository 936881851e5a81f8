# One egress pin moved to the north edge, away from the band
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {eg_data[0]} -layer M5 \
  -location [list 20.0 [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary
