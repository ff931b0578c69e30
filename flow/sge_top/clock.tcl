set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# A net that shares its driver's name is read from SPEF as pins of that instance (STA-1652), so the
# nets made here end in _net.
proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu / 54) * 54}] [expr {round($y * $dbu / 270) * 270}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# mean of the early and late arrival of a rising edge at one pin, in ps, at the slow corner
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# macro clock pins
# The tree builder would put the tiles and SRAMs on a macro tree of their own, clocked apart from the
# registers. The tiles get their own trunk below, and the SRAMs join the register tree once it is built.
set core_clock [$db_block findNet core_clk]
set tile_pins {}
set sram_pins {}
foreach iterm [$core_clock getITerms] {
  switch [[[$iterm getInst] getMaster] getName] {
    sge_tile { lappend tile_pins $iterm }
    fakeram_256x64 { lappend sram_pins $iterm }
  }
}
foreach iterm [concat $tile_pins $sram_pins] {
  $iterm disconnect
}

# register trees
# Sign-off allows 60 ps of slew at a clock pin at TT, and the trees are built for 50 ps at SS. Buffers
# stand only in the strips and channels, so wires between them are buffered every 60 um.
configure_cts_characterization -max_slew 50
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 60 -branching_point_buffers_distance 60 -repair_clock_nets

# The tree builder leaves each root buffer among its registers. The roots go to their clock ports' pins
# with the other port cells, ahead of the trunks and the balancing below.
move_port_cells 1

# leaf buffers
# Buffers stand only in the strips and channels, and the tree builder gives some leaf buffers
# registers in two of them, up to 90 um apart. Such a leaf is split by strip or channel, with a copy
# of the buffer for each further group, and every leaf buffer is moved to the middle of its registers.
# repair_clock_nets can then put a buffer on a long leaf that again serves two channels (a leaf of 85 um
# across a tile gave 74 ps of slew at TT, against 60), so the split is made once more after it, on
# every buffer that drives registers.
set edges {}
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
set edges [lsort -integer -unique $edges]
proc region {x} {
  global edges
  set region 0
  foreach edge $edges {
    if {$x >= $edge} { incr region }
  }
  return $region
}
proc split_leaves {pattern} {
  set db_block [ord::get_db_block]
  set copies 0
  foreach inst [$db_block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    # the tree's dummy loads drive no net
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set groups [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend groups [region [lindex [[$iterm getInst] getLocation] 0]] $iterm
      }
    }
    if {[dict size $groups] == 0} continue
    set ordered [lsort -integer -decreasing -index 1 [lmap {key members} $groups {list $key [llength $members]}]]
    foreach entry $ordered {
      set members [dict get $groups [lindex $entry 0]]
      set x [expr {round([mean [lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]])}]
      set y [expr {round([mean [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]])}]
      if {$entry eq [lindex $ordered 0]} {
        $inst setLocation $x $y
        continue
      }
      set name [$inst getName]_copy_$copies
      while {[$db_block findInst $name] ne "NULL"} { set name ${name}_1 }
      set copy [odb::dbInst_create $db_block [$inst getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set net [odb::dbNet_create $db_block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
  }
  return $copies
}
set copies [split_leaves clkbuf*]
utl::info FLW 124 "$copies leaf buffers copied to serve their registers in another strip or channel"
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$detail_place_args
estimate_parasitics -placement
repair_clock_nets
set copies [split_leaves *]
utl::info FLW 125 "$copies buffers copied after the clock nets' repair"
if {$copies > 0} {
  detailed_placement {*}$detail_place_args
  estimate_parasitics -placement
  repair_clock_nets
}

# tile trunk
# A buffer at the clock pin starts a trunk east along the middle of the array, repeated west of
# column 0 and in each channel. Beside each repeater a column buffer drives one buffer at the middle
# of the west edge of each tile in its column.
set port [$db_block findBTerm core_clk]
set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0 / $dbu - 0.27}]
set core_x [expr {[[$db_block getCoreArea] xMin] / double($dbu)}]
set trunk_root [place_buffer BUFx16f_ASAP7_75t_L tile_clock_root [expr {$core_x + 0.5}] $port_y]
[$trunk_root findITerm A] connect $core_clock
set trunk [odb::dbNet_create $db_block tile_clock_trunk]
[$trunk_root findITerm Y] connect $trunk

set columns [dict create]
foreach iterm $tile_pins {
  dict lappend columns [[[$iterm getInst] getBBox] xMin] $iterm
}
set column 0
set column_buffers {}
foreach x [lsort -integer [dict keys $columns]] {
  set repeater_x [expr {$x / double($dbu) - 4.2}]
  set repeater [place_buffer BUFx12f_ASAP7_75t_L tile_clock_repeater_$column $repeater_x $port_y]
  [$repeater findITerm A] connect $trunk
  set trunk [odb::dbNet_create $db_block tile_clock_trunk_$column]
  [$repeater findITerm Y] connect $trunk
  set column_buffer [place_buffer BUFx12f_ASAP7_75t_L tile_clock_column_$column $repeater_x [expr {$port_y - 0.54}]]
  [$column_buffer findITerm A] connect $trunk
  set column_net [odb::dbNet_create $db_block tile_clock_column_${column}_net]
  [$column_buffer findITerm Y] connect $column_net
  lappend column_buffers $column_buffer
  foreach iterm [dict get $columns $x] {
    set tile [$iterm getInst]
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
    set leaf [place_buffer BUFx8_ASAP7_75t_L [$tile getName]_clock [expr {$x / double($dbu) - 2.0}] $pin_y]
    [$leaf findITerm A] connect $column_net
    set net [odb::dbNet_create $db_block [$tile getName]_clock_net]
    [$leaf findITerm Y] connect $net
    $iterm connect $net
  }
  incr column
}

# srams on the register tree
# Each SRAM gets a buffer of its own on the parent net of the nearest leaf buffer of the ungated tree,
# so that its clock arrives with that of the address and read registers next to it.
proc gated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
  }
}

set leaf_buffers {}
foreach inst [$db_block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      if {![gated $inst]} { lappend leaf_buffers $inst }
      break
    }
  }
}
set index 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $length < $distance} {
      set nearest $inst
      set distance $length
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [place_buffer BUFx8_ASAP7_75t_L sram_clock_$index [expr {$pin_x / double($dbu) + 0.6}] [expr {$pin_y / double($dbu)}]]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $db_block sram_clock_${index}_net]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 120 "[[$iterm getInst] getName] clocked from [$parent getName] beside [$nearest getName]"
  incr index
}

# New nets are signal nets to the parasitic estimate and the router until they are marked.
proc mark_clock_nets {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      $net setSigType CLOCK
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    set nets $next
  }
}
mark_clock_nets $core_clock

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tile columns
# The repeaters put each column later than the one west of it. Delay buffers ahead of the early
# columns' buffers bring every column within about 14 ps of the last.
set tile_clock_pins [lmap iterm $tile_pins {string cat [[$iterm getInst] getName] /core_clk}]
proc column_latency {column_buffer} {
  set pins {}
  foreach leaf [[[$column_buffer findITerm Y] getNet] getITerms] {
    if {[$leaf isInputSignal]} { lappend pins [regsub {_clock$} [[$leaf getInst] getName] {}]/core_clk }
  }
  return [mean [lmap pin $pins {pin_latency $pin}]]
}
set latencies [lmap column_buffer $column_buffers {column_latency $column_buffer}]
set latest [tcl::mathfunc::max {*}$latencies]
for {set round 0} {$round < 10} {incr round} {
  set inserted 0
  foreach column_buffer $column_buffers latency $latencies {
    if {$latest - $latency < 14} continue
    lassign [$column_buffer getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$column_buffer getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.27 * ($round + 1)}]] \
      -buffer_name [$column_buffer getName]_delay
    incr inserted
  }
  if {!$inserted} break
  mark_clock_nets $core_clock
  estimate_parasitics -placement
  set latencies [lmap column_buffer $column_buffers {column_latency $column_buffer}]
}
utl::info FLW 123 "tile clock pins by column [join [lmap latency $latencies {format %.1f $latency}] { }] ps"

# register delay
# Port budgets and the tile's own count from the mean clock arrival at registers, and the tile's
# registers see its clock pin plus the insertion delay in its timing view. The earlier side, the top's
# registers or the tile trunk, gets buffers ahead of it until the mean arrival of the top's registers
# at SS matches that of the tiles' registers, so that paths between the top and a tile see little skew.
set view [open $views/sge_tile_slow.lib]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
  [regsub -all {\s+} [read $view] { }] -> tile_latency
close $view

proc latency_gap {} {
  global tile_clock_pins tile_latency
  set registers [mean_clock_arrival core_clk slow]
  return [expr {[mean [lmap pin $tile_clock_pins {pin_latency $pin}]] + $tile_latency - $registers}]
}
set gap [latency_gap]
utl::info FLW 121 "tile registers [format %.1f $tile_latency] ps after their clock pins, top registers [format %.1f $gap] ps before them"

set chain_root $trunk_root
set side tile
if {$gap > 0} {
  set side register
  foreach iterm [$core_clock getITerms] {
    if {[$iterm getInst] ne $trunk_root} { set chain_root [$iterm getInst] }
  }
}
set delays 0
while {abs($gap) > 8} {
  set buffer ${side}_clock_delay_$delays
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$chain_root getName]/A] \
    -location [list [expr {$core_x + 2.0 + 1.2 * $delays}] [expr {$port_y + 0.54}]] -buffer_name $buffer
  set load $chain_root
  foreach iterm [[[$chain_root findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set chain_root [$iterm getInst] }
  }
  incr delays
  mark_clock_nets $core_clock
  estimate_parasitics -placement
  set last $gap
  set gap [latency_gap]
  if {abs($gap) >= abs($last)} {
    # The last buffer moved the gap past zero by more than it closed, so it is taken out again.
    set input [[$chain_root findITerm A] getNet]
    set output [[$chain_root findITerm Y] getNet]
    [$load findITerm A] disconnect
    [$load findITerm A] connect $input
    odb::dbInst_destroy $chain_root
    odb::dbNet_destroy $output
    set chain_root $load
    incr delays -1
    estimate_parasitics -placement
    set gap [latency_gap]
    break
  }
}
utl::info FLW 122 "$delays delay buffers ahead of the $side clock, top registers [format %.1f $gap] ps before the tiles' registers"

# clock pin latency of each tile against the registers
set registers [mean_clock_arrival core_clk slow]
foreach pin [lsort -dictionary $tile_clock_pins] {
  set latency [pin_latency $pin]
  utl::report [format "%-18s pin %6.1f ps, its registers %6.1f ps, top registers %6.1f ps" $pin $latency \
    [expr {$latency + $tile_latency}] $registers]
}
