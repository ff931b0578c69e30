# an SRAM turned back to R0, with its pins facing west
read_db $::env(PLACED)
set sram [[ord::get_db_block] findInst u_sram_0.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus LOCKED
write_db $::env(BROKEN)
