# The detailed router stopped in the fourth full build's clock pass (DRT-1231) on a scan-enable pin of an
# unmoved register beside a new hold buffer, whose old wire kept an access point that the new cell
# had blocked. The signal nets of every cell that abuts a new or moved cell (a dict of name and
# instance), in its row or the rows next to it, are therefore routed again too. Clock nets keep their
# wires, as the ECO balanced them on those routes.
proc reroute_neighbours {db_block edited} {
  set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]
  set reach [expr {[$db_block getDbUnitsPerMicron] / 2}]
  set near {}
  foreach inst [dict values $edited] {
    set box [$inst getBBox]
    dict lappend near [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
  set neighbours 0
  set rerouted 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $edited [$inst getName]]} continue
    set box [$inst getBBox]
    set touching 0
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $near $y]} continue
      foreach span [dict get $near $y] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
          set touching 1
          break
        }
      }
      if {$touching} break
    }
    if {!$touching} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  utl::info FLW 27 "$rerouted nets of $neighbours cells beside [dict size $edited] new or moved cells routed again"
}
