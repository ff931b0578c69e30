# two of every five LVT cells of the tile swapped to their SLVT twins
read_db $::env(FINAL)
set database [ord::get_db]
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t)_L$} [$master getName] -> stem]} continue
  incr seen
  if {$seen % 5 >= 2} continue
  set twin [$database findMaster ${stem}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(BROKEN)
