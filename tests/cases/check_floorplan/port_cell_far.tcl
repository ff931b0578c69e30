# the first cell of an input moved 20 um away from its pin, with its wiring left as routed
read_db $::env(FINAL)
set block [ord::get_db_block]
set net [[$block findBTerm {act_data[0]}] getNet]
set inst [[lindex [$net getITerms] 0] getInst]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20000}] $y
write_db $::env(BROKEN)
