# a lane bit moved from the east edge to the west edge
read_db $::env(PLACED)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {psum_data[0]} -layer M4 -location [list 0 [expr {[$die dy] / 2000.0 + 20}]] -force_to_die_boundary
write_db $::env(BROKEN)
