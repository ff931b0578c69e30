source flow/lib/stage.tcl
read_db $build/sge_tile/place.odb

# The top's outline is sized from the cells of the placed tile, before its clock tree and repair.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set file [open $build/sge_top/views/sge_tile.cell_area w]
puts $file [format %.1f $area]
close $file
