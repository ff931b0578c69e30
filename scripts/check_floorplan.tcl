set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "sge_tile sge_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
# ROUTED=1 requires the final databases, whose utilization is shown for information
set routed_required [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

# An ECO of the top keeps the released floorplan and saves its stages under names of its own, so the
# top's databases can be named one by one: TOP_DATABASE at STAGE, TOP_FLOORPLAN and TOP_FINAL.
proc database {level stage_name} {
  global build stage
  if {$level eq "sge_top"} {
    foreach {name variable} [list $stage TOP_DATABASE floorplan TOP_FLOORPLAN final TOP_FINAL] {
      if {$stage_name eq $name && [info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
      }
    }
  }
  return $build/$level/$stage_name.odb
}

set passed 0
set failed 0

proc pass {name detail} {
  global passed
  incr passed
  puts "PASS $name: $detail"
}

proc fail {name detail} {
  global failed
  incr failed
  puts "FAIL $name: $detail"
}

proc skip {name reason} {
  puts "SKIP $name: $reason"
}

proc microns {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

proc area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# cell area of a block without its macros and filler cells
proc cell_area {block} {
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set total [expr {$total + [area [$inst getMaster]]}]
    }
  }
  return $total
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[$core dx] * double([$core dy]) / 1e6}]
}

proc edge_of {block bterm} {
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}

proc check_sides {level block rules} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {side patterns} $rules {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set expected $side }
      }
    }
    set actual [edge_of $block $bterm]
    incr count
    if {$expected eq ""} {
      lappend wrong "$name has no side rule"
    } elseif {$actual ne $expected} {
      lappend wrong "$name on $actual, expected $expected"
    }
  }
  if {[llength $wrong]} {
    fail "$level pin sides" "[llength $wrong] of $count ports: [join [lrange $wrong 0 9] {, }]"
  } else {
    pass "$level pin sides" "$count ports on their edges"
  }
}

proc check_layers {level block max_layer} {
  set tech [[$block getDataBase] getTech]
  set limit [[$tech findLayer $max_layer] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high [$bterm getName] }
      }
    }
  }
  if {[llength $high]} {
    fail "$level pin layers" "[llength $high] ports above $max_layer: [join [lrange $high 0 9] {, }]"
  } else {
    pass "$level pin layers" "every signal port at or below $max_layer"
  }
}

# the cell behind a net, through buffers and inverters; "port" for an input port
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return $driver }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Every flop must be a scan flop. A flop whose SI comes from its own QN is not stitched yet.
proc check_scan {level block} {
  set flops 0
  set plain {}
  set unstitched 0
  set heads 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    incr flops
    if {![string match SDFH* $master]} {
      lappend plain "[$inst getName] ($master)"
      continue
    }
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source eq $inst} {
      incr unstitched
    } elseif {$source in {NULL port} || ![string match SDF* [[$source getMaster] getName]]} {
      incr heads
    }
  }
  if {$flops == 0} {
    fail "$level scan flops" "no flops found"
  } elseif {[llength $plain]} {
    fail "$level scan flops" "[llength $plain] of $flops flops are not SDFH: [join [lrange $plain 0 9] {, }]"
  } else {
    pass "$level scan flops" "$flops flops, all SDFH"
  }
  set stitched [expr {$flops - [llength $plain] - $unstitched}]
  if {$stitched} {
    puts "INFO $level scan chains: $heads chains hold $stitched flops, $unstitched flops are not stitched"
  } else {
    puts "INFO $level scan chains: not stitched, every SI on its own QN ($unstitched flops)"
  }
}

# Port wiring (specification, Floorplan, Port cells): at most 5 um between a port's pin and each cell pin on
# its net, as the gap between their shapes, and on a routed database at most 5 um of wire on the net. A port
# with no cell on its net has nothing to bound and is counted apart.
set port_wire_bound 5.0

proc box_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

# routed length of a net's segments, in database units
proc routed_length {wire} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set total 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isSegment]} {
        set total [expr {$total + [$segment getLength]}]
      }
    }
  }
  return $total
}

proc check_port_wires {level block stage_name routed} {
  global port_wire_bound
  set bound [expr {round($port_wire_bound * [$block getDbUnitsPerMicron])}]
  set count 0
  set unconnected 0
  set over {}
  set worst_gap 0
  set worst_gap_port ""
  set worst_wire 0
  set worst_wire_port ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] == 0} {
      incr unconnected
      continue
    }
    incr count
    set pin [$bterm getBBox]
    set gap 0
    set far ""
    foreach iterm $iterms {
      set distance [box_gap $pin [$iterm getBBox]]
      if {$distance >= $gap} {
        set gap $distance
        set far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$gap >= $worst_gap} {
      set worst_gap $gap
      set worst_gap_port $name
    }
    if {$gap > $bound} {
      lappend over "$name to $far [microns $gap] um"
    }
    if {$routed} {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        lappend over "$name has no routed wire"
        continue
      }
      set length [routed_length $wire]
      if {$length >= $worst_wire} {
        set worst_wire $length
        set worst_wire_port $name
      }
      if {$length > $bound} {
        lappend over "$name [microns $length] um of wire"
      }
    }
  }
  set detail "$count ports with cells on their nets ($unconnected without), the farthest cell pin [microns $worst_gap] um from its port pin ($worst_gap_port)"
  if {$routed} {
    append detail ", the longest routed port net [microns $worst_wire] um ($worst_wire_port)"
  }
  append detail ", bound $port_wire_bound um at $stage_name"
  if {$count == 0} {
    fail "$level port wires" "no port with a cell: $detail"
  } elseif {[llength $over]} {
    fail "$level port wires" "[llength $over] over the bound: [join [lrange $over 0 4] {; }]; $detail"
  } else {
    pass "$level port wires" $detail
  }
}

# The first level read goes into the session's own database, where check_placement can see it.
proc read_level {path} {
  if {[ord::get_db_block] eq "NULL"} {
    read_db $path
    return [ord::get_db_block]
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc read_setup {level} {
  set reader [interp create]
  $reader eval [list array set env [array get ::env]]
  $reader eval [list source flow/$level/setup.tcl]
  set settings [dict create]
  foreach name {max_layer min_layer} {
    dict set settings $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $settings
}

# Cell area of a level's database at another stage, for utilization. A missing floorplan fails; a missing
# routed database fails only when ROUTED=1, and is otherwise shown as not built.
proc stage_cells {level stage_name required} {
  set path [database $level $stage_name]
  if {![file exists $path]} {
    if {$required} {
      fail "$level $stage_name database" "$path does not exist"
    } else {
      puts "INFO $level $stage_name: $path not built"
    }
    return ""
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set result [list [cell_area $block] [core_area $block]]
  odb::dbDatabase_destroy $database
  return $result
}

# inputs
set blocks [dict create]
foreach level [lsort -decreasing $levels] {
  set path [database $level $stage]
  if {![file exists $path]} {
    fail "$level input" "$path does not exist"
    continue
  }
  dict set blocks $level [read_level $path]
  puts "INFO $level: $path"
}
foreach level {sge_tile sge_top} {
  if {$level ni $levels} {
    skip "$level database checks" "not requested (LEVELS=$levels)"
  }
}

# legality of the level in the session's database
if {[ord::get_db_block] ne "NULL"} {
  set checked [[ord::get_db_block] getName]
  utl::teeStringBegin
  set status [catch {check_placement} message]
  set log [utl::teeStringEnd]
  if {$status} {
    regexp {\[WARNING DPL-[0-9]+\][^\n]*} $log message
    fail "$checked placement" $message
  } else {
    pass "$checked placement" "check_placement is clean"
  }
  foreach level $levels {
    if {$level ne $checked && [dict exists $blocks $level]} {
      skip "$level placement" "one database a session; its own place stage runs check_placement"
    }
  }
}

# routing layers, from the flow settings of both levels whatever was placed
set expected_layer(sge_tile) M5
set expected_layer(sge_top) M7
foreach level {sge_tile sge_top} {
  set settings [read_setup $level]
  set max_layer [dict get $settings max_layer]
  if {$max_layer ne $expected_layer($level)} {
    fail "$level routing layers" "flow/$level/setup.tcl sets max_layer $max_layer, expected $expected_layer($level)"
  } else {
    pass "$level routing layers" "max_layer $max_layer, min_layer [dict get $settings min_layer]"
  }
  if {[dict exists $blocks $level]} {
    check_layers $level [dict get $blocks $level] $max_layer
  }
}

# tile
# The tile's target is measured as its outline was derived: the synthesized, scan-swapped cells and the
# taps of the floorplan database, over the core, within one point of 58 % (the height steps by 2.16 um).
# The placed and routed figures are shown for information only.
if {[dict exists $blocks sge_tile]} {
  set tile [dict get $blocks sge_tile]
  set tile_cells [cell_area $tile]
  set planned [stage_cells sge_tile floorplan 1]
  set routed [stage_cells sge_tile final $routed_required]
  if {$planned ne ""} {
    lassign $planned cells core
    set utilization [expr {100 * $cells / $core}]
    set detail [format "%.2f %% at floorplan (%.1f um2 of cells and taps over %.1f um2 of core), target 58 +- 1" $utilization $cells $core]
    if {abs($utilization - 58) <= 1} { pass "sge_tile utilization" $detail } else { fail "sge_tile utilization" $detail }
  }
  puts [format "INFO sge_tile utilization placed: %.2f %% (%.1f um2), for information" [expr {100 * $tile_cells / [core_area $tile]}] $tile_cells]
  if {$routed ne ""} {
    lassign $routed cells core
    puts [format "INFO sge_tile utilization routed: %.2f %% (%.1f um2 without fill), for information" [expr {100 * $cells / $core}] $cells]
  }

  set rows [expr {[[$tile getDieArea] dy] / 270.0}]
  if {$rows != round($rows) || round($rows) % 2} {
    fail "sge_tile height" "[microns [[$tile getDieArea] dy]] um is not an even number of 0.27 um rows"
  } else {
    pass "sge_tile height" "[expr {round($rows)}] rows, VSS on both edges"
  }

  check_sides sge_tile $tile {
    west {core_clk rst_n act_* load_* scan_en scan_in*}
    east {psum_* fault_flag scan_out*}
  }
  check_scan sge_tile $tile
}

# top
if {[dict exists $blocks sge_top]} {
  set top [dict get $blocks sge_top]
  set die [$top getDieArea]
  set core [$top getCoreArea]
  set grid [[[$top getDataBase] getTech] getManufacturingGrid]

  set tiles {}
  set srams {}
  set macros {}
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    if {[$master getName] eq "sge_tile"} { lappend tiles $inst }
    if {[$master getName] eq "fakeram_256x64"} { lappend srams $inst }
  }
  puts "INFO sge_top: [llength $tiles] tiles, [llength $srams] SRAMs, die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"
  if {[llength $tiles] != 12 || [llength $srams] != 8} {
    fail "sge_top macros" "expected 12 tiles and 8 SRAMs"
  }

  # Utilization over both levels, in the specification's flat definition: the standard cells of the top and of
  # twelve tiles and the SRAMs, over the top's core, at placement, within half a point of 53 %. The tile
  # counts with its placed cells, the area from which the top's outline is sized. The same sum at the
  # floorplan and after routing is shown for information only.
  if {[dict exists $blocks sge_tile]} {
    set sram_area 0.0
    foreach inst $srams { set sram_area [expr {$sram_area + [area [$inst getMaster]]}] }
    set top_cells [cell_area $top]
    set used [expr {$top_cells + [llength $tiles] * $tile_cells + $sram_area}]
    set utilization [expr {100 * $used / [core_area $top]}]
    set detail [format "%.2f %% placed (top cells %.1f, tile cells %d x %.1f, SRAMs %.1f um2 over %.1f um2 of core), target 53 +- 0.5" \
      $utilization $top_cells [llength $tiles] $tile_cells $sram_area [core_area $top]]
    if {abs($utilization - 53) <= 0.5} { pass "sge_top utilization" $detail } else { fail "sge_top utilization" $detail }
    set top_planned [stage_cells sge_top floorplan 1]
    if {$top_planned ne "" && $planned ne ""} {
      set used [expr {[lindex $top_planned 0] + [llength $tiles] * [lindex $planned 0] + $sram_area}]
      puts [format "INFO sge_top utilization at floorplan: %.2f %% (both levels' floorplan cells), for information" [expr {100 * $used / [core_area $top]}]]
    }
    set top_routed [stage_cells sge_top final $routed_required]
    if {$top_routed ne "" && $routed ne ""} {
      set used [expr {[lindex $top_routed 0] + [llength $tiles] * [lindex $routed 0] + $sram_area}]
      puts [format "INFO sge_top utilization routed: %.2f %% (both levels' routed cells without fill), for information" [expr {100 * $used / [core_area $top]}]]
    }
  } else {
    fail "sge_top utilization" "needs the placed tile for its cell area"
  }

  set ratio [expr {double([$die dx]) / [$die dy]}]
  set detail [format "%.2f (width over height), target 1.5 +- 0.1" $ratio]
  if {abs($ratio - 1.5) <= 0.1} { pass "sge_top aspect ratio" $detail } else { fail "sge_top aspect ratio" $detail }

  # tile array
  set bad {}
  set rows_y {}
  foreach inst $tiles {
    if {[$inst getOrient] ne "R0"} { lappend bad "[$inst getName] is [$inst getOrient]" }
    dict lappend rows_y [[$inst getBBox] yMin] $inst
  }
  set widths {}
  dict for {y row} $rows_y {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [expr {[[[lindex $row $i] getBBox] xMin] - [[[lindex $row [expr {$i - 1}]] getBBox] xMax]}]
      lappend widths [microns $gap]
      if {$gap <= 0 || $gap > 10000} { lappend bad "channel of [microns $gap] um west of [[lindex $row $i] getName]" }
    }
  }
  set ys [lsort -integer [dict keys $rows_y]]
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set below [lindex [dict get $rows_y [lindex $ys [expr {$i - 1}]]] 0]
    if {[lindex $ys $i] != [[$below getBBox] yMax]} { lappend bad "tile rows at [microns [lindex $ys $i]] um not abutted" }
  }
  if {[llength $bad]} {
    fail "sge_top tile array" [join $bad {, }]
  } else {
    pass "sge_top tile array" "[dict size $rows_y] abutted rows in R0, channels [lsort -unique $widths] um"
  }

  # keep-outs
  set bad {}
  foreach inst $tiles {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$top getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
          [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} { set covered 1 }
    }
    if {!$covered} { lappend bad "[$inst getName] has no placement blockage" }
  }
  foreach inst $srams {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
      lappend bad "[$inst getName] has no halo"
    }
  }
  set intruders 0
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set area [$macro getBBox]
      set halo [$macro getHalo]
      set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
      if {[$box xMax] > [$area xMin] - $grow && [$box xMin] < [$area xMax] + $grow &&
          [$box yMax] > [$area yMin] - $grow && [$box yMin] < [$area yMax] + $grow} {
        incr intruders
        if {$intruders <= 5} { lappend bad "[$inst getName] inside the keep-out of [$macro getName]" }
      }
    }
  }
  if {[llength $bad]} {
    fail "sge_top keep-outs" "[join $bad {, }] ($intruders cells in keep-outs)"
  } else {
    pass "sge_top keep-outs" "blockages over [llength $tiles] tiles, halos round [llength $srams] SRAMs, no cell inside"
  }

  # macros
  # The SRAM LEF puts every signal pin on the west edge, so an SRAM faces east only when mirrored.
  set bad {}
  foreach inst $srams {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry xMin] == 0} { incr west } else { incr east }
        }
      }
    }
    set side [expr {$west > $east ? "west" : "east"}]
    if {[$inst getOrient] in {MY R180}} { set side [expr {$side eq "west" ? "east" : "west"}] }
    if {[$inst getOrient] ne "MY" || $side ne "east"} {
      lappend bad "[$inst getName] is [$inst getOrient] with pins $side"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { lappend bad "[$inst getName] not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "[$inst getName] off the manufacturing grid" }
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
        lappend bad "[$inst getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $bad]} {
    fail "sge_top macros" [join $bad {, }]
  } else {
    pass "sge_top macros" "SRAMs MY with pins east, every macro in the core, on grid and apart"
  }

  # M6 over the tile rows
  # Top signals cross the tile rows on M6 alone, so the tracks that supply shapes take there are counted
  # for each row: a track within spacing of an M6 supply shape anywhere over the array is lost to
  # through-routing.
  set m6 [[[$top getDataBase] getTech] findLayer M6]
  set pitch [$m6 getPitch]
  set spacing [$m6 getSpacing]
  set half [expr {[$m6 getWidth] / 2}]
  set offset [lindex [[$top findTrackGrid $m6] getGridY] 0]
  set array_west [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
  set array_east [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
  array unset blocked
  foreach net [$top getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set boxes {}
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} { set via [$wire getBlockVia] }
          lassign [$wire getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m6} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$wire getTechLayer] eq $m6} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$x2 < $array_west || $x1 > $array_east} continue
          set first [expr {int(ceil(double($y1 - $spacing - $half - $offset) / $pitch))}]
          set last [expr {int(floor(double($y2 + $spacing + $half - $offset) / $pitch))}]
          for {set k $first} {$k <= $last} {incr k} { set blocked($k) 1 }
        }
      }
    }
  }
  foreach y [lsort -integer -decreasing [dict keys $rows_y]] {
    set box [[lindex [dict get $rows_y $y] 0] getBBox]
    set first [expr {int(ceil(double([$box yMin] - $offset) / $pitch))}]
    set last [expr {int(floor(double([$box yMax] - $offset) / $pitch))}]
    set lost 0
    for {set k $first} {$k <= $last} {incr k} {
      if {[info exists blocked($k)]} { incr lost }
    }
    puts "INFO sge_top M6 tracks over the tile row at [microns $y] um: [expr {$last - $first + 1}], of which $lost under supply shapes"
  }

  check_sides sge_top $top {
    west {act_* wfill_* core_clk core_rst_n}
    east {psum_* fault_flag*}
    north {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}
    south {scan_en scan_in* scan_out*}
  }
  check_scan sge_top $top
}

# Port wiring on the final databases, with ROUTED=1. Before the scan stage and the clock tree, the scan
# enable and the clocks still reach their loads directly, so placed databases are not judged.
if {$routed_required} {
  foreach level $levels {
    set path [database $level final]
    if {![file exists $path]} {
      fail "$level port wires" "$path does not exist"
      continue
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    check_port_wires $level [[$database getChip] getBlock] final 1
    odb::dbDatabase_destroy $database
  }
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
