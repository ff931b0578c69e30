# M6 tracks of each tile row that a supply shape covers (within 32 nm), on the database named by ODB
read_db $::env(ODB)
set b [ord::get_db_block]
set dbu [$b getDbUnitsPerMicron]
# tile row bands
set bands {}
foreach inst [$b getInsts] { if {[[$inst getMaster] getName] eq "sge_tile"} { set bb [$inst getBBox]; lappend bands [list [$bb yMin] [$bb yMax]] } }
set bands [lsort -unique $bands]
set ivs {}
foreach n {VDD VSS} {
  foreach sw [[$b findNet $n] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] vx vy
        foreach s [$via getBoxes] { if {[$s getTechLayer] ne "NULL" && [[$s getTechLayer] getName] eq "M6"} { lappend ivs [list [expr {[$s yMin]+$vy}] [expr {[$s yMax]+$vy}]] } }
      } elseif {[[$box getTechLayer] getName] eq "M6"} { lappend ivs [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] }
    }
  }
}
set grid [$b findTrackGrid [[ord::get_db_tech] findLayer M6]]
set ys [$grid getGridY]
foreach band $bands {
  lassign $band y0 y1
  set blocked 0; set total 0
  # intervals within the band
  set list {}
  foreach iv $ivs { lassign $iv a c; if {$c > $y0 && $a < $y1} { lappend list [list $a $c] } }
  set list [lsort -integer -index 0 $list]
  foreach y $ys {
    if {$y < $y0 || $y > $y1} continue
    incr total
    foreach iv $list { lassign $iv a c; if {$a > $y + 40} break; if {$y >= $a - 32 && $y <= $c + 32} { incr blocked; break } }
  }
  puts "band [expr {$y0/double($dbu)}]-[expr {$y1/double($dbu)}]: M6 tracks $total, with a supply shape on them $blocked"
}
