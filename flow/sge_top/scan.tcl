source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
open_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set db_block [ord::get_db_block]

proc port_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set input [expr {[[$driver getMTerm] getName] eq "GCLK" ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc set_scan_input {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# top flops by clock
set flops(core_clk) {}
set flops(pclk) {}
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops([port_clock [[$inst findITerm CLK] getNet]]) [list $inst {*}[center $inst]]
  }
}
utl::info FLW 110 "top scan flops: core_clk [llength $flops(core_clk)], pclk [llength $flops(pclk)]"

# Each synchronizer's first stage is followed in its chain by its own second stage, so that its
# output reaches no other flop.
proc order_flops {flops reverse} {
  set ordered {}
  foreach flop [serpentine $flops $reverse] {
    set name [[lindex $flop 0] getName]
    if {[string match *.q_reg $name] && [string match *sync* $name]} continue
    lappend ordered $flop
    if {[regsub {\.meta_reg$} $name {.q_reg} second]} {
      set second [[ord::get_db_block] findInst $second]
      lappend ordered [list $second {*}[center $second]]
    }
  }
  return $ordered
}

# tie cells that held the tiles' scan inputs and the scan outputs low
set tied {}
for {set tile 0} {$tile < 12} {incr tile} {
  for {set index 0} {$index < 4} {incr index} {
    set iterm [[$db_block findInst u_tile_$tile] findITerm scan_in\[$index\]]
    if {[$iterm getNet] ne "NULL"} { lappend tied [$iterm getNet] }
    $iterm disconnect
  }
}
set chains 9
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [$db_block findBTerm scan_out\[$chain\]]
  if {[$pin getNet] ne "NULL"} { lappend tied [$pin getNet] }
  $pin disconnect
}
# A tie net that still drives other ports keeps the name of the scan port that it left, and a netlist
# written from it would drive that port from two nets, so it is renamed.
set kept 0
foreach net [lsort -unique $tied] {
  if {[llength [$net getBTerms]] > 0} {
    set names [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[$net getName] ni $names} {
      $net rename scan_tie_low_$kept
      incr kept
    }
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} { incr loads }
  }
  if {$loads == 0} {
    # the ties stood at their pins as port cells, kept from removal
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# tile chains
# Each tile row carries four chains through its four tiles from west to east, cut in halves at the
# middle channel. A top chain takes three consecutive halves, so the hop from one half to the next
# crosses a channel or returns west along one tile row.
set halves {}
for {set index 0} {$index < 4} {incr index} {
  for {set row 0} {$row < 3} {incr row} {
    lappend halves [list $index [expr {4 * $row}] [expr {4 * $row + 1}]]
    lappend halves [list $index [expr {4 * $row + 2}] [expr {4 * $row + 3}]]
  }
}

# core chains
# A core chain takes a band of the west strip's flops and one of the flops east of the strip, in
# parts. The tile chains are timed in the functional mode at their pins, and so are the scan ports,
# so both ends of a chain sit in the west strip near the scan ports, and a chain that must return
# west after a half passes through its east and west flops, whose scan inputs are not timed there.
set array_x [expr {[[[$db_block findInst u_tile_0] getBBox] xMin]}]
set west {}
set east {}
foreach flop $flops(core_clk) {
  if {[lindex $flop 1] < $array_x} { lappend west $flop } else { lappend east $flop }
}
set west [lsort -integer -index 2 $west]
set east [lsort -integer -index 2 $east]
set core_chains 8

proc band {members chain chains} {
  set size [expr {[llength $members] / $chains + ($chain < [llength $members] % $chains)}]
  set first [expr {$chain * ([llength $members] / $chains) + min($chain, [llength $members] % $chains)}]
  return [lrange $members $first [expr {$first + $size - 1}]]
}

# parts of an ordered list of flops, never parting a synchronizer's two stages
proc parts {ordered count} {
  set result {}
  set first 0
  for {set part 1} {$part <= $count} {incr part} {
    set last [expr {$part * [llength $ordered] / $count}]
    if {$last > $first && [string match *.meta_reg [[lindex $ordered $last-1 0] getName]]} { incr last }
    lappend result [lrange $ordered $first $last-1]
    set first $last
  }
  return $result
}

set file [open $build/$block/reports/scan.chains.rpt w]
puts $file [format "%-6s %8s %10s  %s" chain clock "top flops" "tile chains"]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [odb::dbNet_create $db_block scan_in_$chain]
  buffer_scan_port BUFx2_ASAP7_75t_L [[$db_block findBTerm scan_in\[$chain\]] getNet] $previous scan_in_buffer_$chain
  set count 0
  set tile_chains {}
  set links {}
  if {$chain < $core_chains} {
    set clock core_clk
    lassign [parts [order_flops [band $west $chain $core_chains] 0] 3] west_first west_return west_last
    lassign [parts [order_flops [band $east $chain $core_chains] 1] 2] east_return east_last
    set links [lmap flop $west_first {list flop [lindex $flop 0]}]
    set after_half 0
    foreach half [lrange $halves [expr {3 * $chain}] [expr {3 * $chain + 2}]] {
      lassign $half index first_tile second_tile
      if {$after_half && $first_tile % 4 == 0} {
        lappend links {*}[lmap flop [concat $east_return $west_return] {list flop [lindex $flop 0]}]
        set east_return {}
        set west_return {}
      }
      foreach tile [list $first_tile $second_tile] {
        lappend links [list tile [$db_block findInst u_tile_$tile] $index]
      }
      set after_half 1
    }
    lappend links {*}[lmap flop [concat $east_return $east_last $west_return $west_last] {list flop [lindex $flop 0]}]
  } else {
    set clock pclk
    set links [lmap flop [order_flops $flops(pclk) 0] {list flop [lindex $flop 0]}]
  }
  foreach link $links {
    lassign $link kind inst index
    if {$kind eq "flop"} {
      set_scan_input $inst $previous
      set previous [[$inst findITerm QN] getNet]
      incr count
    } else {
      [$inst findITerm scan_in\[$index\]] connect $previous
      set previous [[$inst findITerm scan_out\[$index\]] getNet]
      lappend tile_chains [string range [$inst getName] 2 end].$index
    }
  }
  set scan_out [odb::dbNet_create $db_block scan_out_$chain]
  [$db_block findBTerm scan_out\[$chain\]] connect $scan_out
  buffer_scan_port BUFx2_ASAP7_75t_L $scan_out $previous scan_out_buffer_$chain
  puts $file [format "%-6d %8s %10d  %s" $chain $clock $count [join $tile_chains " "]]
  utl::info FLW 111 "scan chain $chain on $clock: $count top flops, tile chains [join $tile_chains { }]"
}
close $file

# The spare read data bits share one tie cell once the tile chains have left its net, since the
# placement stage's buffer removal merged every constant net. Each of them gets its own tie, which then
# stands at its pin with the other port cells.
split_port_ties

# scan enable tree
# The modes hold scan_en constant, and repair_design leaves a constant net alone, so the case is
# lifted while the enable's fanout is split.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_enable
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
# the scan ports' buffers and the enable's first buffer join the other port cells at their pins
move_port_cells

set_placement_padding -global -left 1 -right 1
detailed_placement {*}$detail_place_args
check_placement
fix_port_cells

estimate_parasitics -placement
save_stage scan
report_stage scan
