# a return pin moved to M5 on the south edge
read_db $::env(CASE_ODB)
place_pin -pin_name {ret_data[0]} -layer M5 -location {20.0 0.1} -pin_size {0.024 0.2}
write_db $::env(CASE_OUT)
