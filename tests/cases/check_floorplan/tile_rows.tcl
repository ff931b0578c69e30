# the tile's core 24 rows shorter, so that the same cells fill less room
read_db $::env(FLOORPLAN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [$block getRows]]
foreach row [lrange $rows 0 23] { odb::dbRow_destroy $row }
set box [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 24 * 270}]]
$block setCoreArea $box
write_db $::env(BROKEN)
