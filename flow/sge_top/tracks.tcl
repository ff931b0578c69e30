source flow/lib/stage.tcl
read_db $build/$block/grt.odb
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]

# M6 use over each tile row
# Every net whose M6 route guide crosses a vertical line through a tile row takes at least one
# track there. The line is drawn through the middle of each tile and each channel of the row, and
# the row's figure is the largest count.
set rows [dict create]
set columns {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "sge_tile"} continue
  set box [$inst getBBox]
  dict set rows [$box yMin] [$box yMax]
  lappend columns [$box xMin] [$box xMax]
}
set columns [lsort -integer -unique $columns]
set cuts {}
foreach {left right} $columns {
  lappend cuts [expr {($left + $right) / 2}]
}
foreach {right left} [lrange $columns 1 end-1] {
  lappend cuts [expr {($left + $right) / 2}]
}
set cuts [lsort -integer $cuts]
set bottoms [lsort -integer -decreasing [dict keys $rows]]

set crossings [dict create]
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set crossed [dict create]
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $layer} continue
    set box [$guide getBox]
    foreach bottom $bottoms {
      if {[$box yMin] >= [dict get $rows $bottom] || [$box yMax] <= $bottom} continue
      foreach cut $cuts {
        if {[$box xMin] < $cut && [$box xMax] > $cut} { dict set crossed $bottom,$cut 1 }
      }
    }
  }
  foreach key [dict keys $crossed] { dict incr crossings $key }
}

set file [open $build/$block/reports/grt.m6_tracks.rpt w]
puts $file [format "%-4s %12s %7s %5s  %s" row "y um" tracks most "nets crossing a line through each tile and channel, west to east"]
set row_index 0
foreach bottom $bottoms {
  set top [dict get $rows $bottom]
  set counts [lmap cut $cuts {expr {[dict exists $crossings $bottom,$cut] ? [dict get $crossings $bottom,$cut] : 0}}]
  set tracks [expr {($top - $bottom) / [$layer getPitch]}]
  set label [format "%.1f-%.1f" [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
  puts $file [format "%-4d %12s %7d %5d  %s" $row_index $label $tracks [tcl::mathfunc::max {*}$counts] [join $counts " "]]
  utl::report "tile row $row_index: most M6 nets across [tcl::mathfunc::max {*}$counts] of $tracks tracks ([join $counts { }])"
  incr row_index
}
close $file
