source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/sge_top_eco1/protect.tcl
package require json
set ::clock_tree_built 1
read_libraries
read_db $build/$block/eco1_netlist.odb
read_constraints $sdc_func
set_parasitics
set_dont_use $dont_use_cells
set db_block [ord::get_db_block]
set reports $build/$block/reports

set file [open $build/$block/patch.json]
set patch [json::json2dict [read $file]]
close $file

# the patch's cells and the tap buffers, found by name
set new_names [concat [dict keys [dict get $patch new_cells]] [dict keys [dict get $patch new_registers]]]
set new {}
foreach name $new_names {
  lappend new [$db_block findInst $name]
}
foreach inst [$db_block getInsts] {
  if {[string match eco1_tap_* [$inst getName]]} {
    lappend new $inst
  }
}
set new_set [dict create]
foreach inst $new {
  dict set new_set [$inst getName] 1
}
utl::info FLW 120 "[llength $new] new cells"

proc xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# start cells are held
set held {}
foreach inst [$db_block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Each new cell goes to the mean of its neighbours' places, over its nets of fewer than 40 pins, in
# rounds until the new cells settle. A tap buffer stays at the pin that it taps.
set position [dict create]
foreach inst $new {
  if {[string match eco1_tap_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set position [$inst getName] [xy $iterm]
      }
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new {
    set name [$inst getName]
    if {[string match eco1_tap_* $name]} continue
    set sx 0.0
    set sy 0.0
    set count 0
    # A gate follows its loads, so that a cone gathers at the register that it feeds and only the
    # nets from the cone's sources run far. So does a register loaded straight from a tap (the flags'
    # copy), which would otherwise stand halfway to the released driver, far from clock leaves and scan
    # anchors. Other registers and the clock gates take all their neighbours, which spreads the tag
    # line, because 79 flops gathered at the record left a route at 700 violations.
    set kind [[$inst getMaster] getName]
    set gate [expr {![regexp {^(SDF|ICG)} $kind]}]
    if {[regexp {^SDF} $kind] && [string match eco1_tap_net_* [[[$inst findITerm D] getNet] getName]]} {
      set gate 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] >= 40} continue
      if {$gate && ![$iterm isOutputSignal]} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {$gate && ![$other isInputSignal]} continue
        if {[dict exists $new_set $other_name]} {
          if {![dict exists $position $other_name]} continue
          lassign [dict get $position $other_name] x y
        } else {
          lassign [xy $other] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        if {$gate && [$bterm getIoType] ne "OUTPUT"} continue
        set box [$bterm getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $name [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
    }
  }
  dict for {name place} $next {
    dict set position $name $place
  }
}
foreach inst $new {
  if {![dict exists $position [$inst getName]]} {
    utl::error FLW 121 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
# the padding of the top's own placement, which leaves room for pin access among the held cells
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$detail_place_args
utl::info FLW 122 "new cells placed beside their connections"

# clock and scan enable leaves
# A new clock sink joins the nearest leaf net of the ungated core_clk tree, that is a net reached from
# the port through buffers and inverters only, whose sinks are neither macros nor port registers, so
# that no port arc and no macro's clock moves.
proc tree_nets {port} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# a register that drives an output port, or that an input port reaches, through logic only
mark_port_facing
proc port_register {inst} {
  global port_facing
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "QN" && [dict exists $port_facing "OUTPUT [$net getName]"]} {
      return 1
    }
    if {$pin eq "D" && [dict exists $port_facing "INPUT [$net getName]"]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [tree_nets core_clk] {
  set sinks {}
  set usable 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $kind]} continue
    if {[[$inst getMaster] getType] eq "BLOCK" || [port_register $inst]} {
      set usable 0
      break
    }
    lappend sinks [xy $iterm]
  }
  if {$usable && [llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
}
set enables {}
foreach net [tree_nets scan_en] {
  if {[llength [$net getBTerms]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SE}} {
      lappend sinks [xy $iterm]
    }
  }
  if {[llength $sinks]} {
    lappend enables [list $net $sinks]
  }
}
utl::info FLW 123 "[llength $leaves] core_clk leaf nets without macros or port registers, [llength $enables] scan_en nets"

proc nearest {candidates iterm} {
  lassign [xy $iterm] x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate net sinks
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# The new clock sinks of one leaf hang on a new buffer, driven from the leaf net itself. The leaf clocks
# neither a port register nor a macro, so no port arc and no macro's clock moves: the leaf buffer's input
# net, which also feeds the leaves of port registers, keeps its load. The leaf net keeps its wire and
# gains only the buffer's pin and a branch to it (access.tcl), and its own registers see that load. The
# new sinks are one leaf buffer later than the released leaves, and the hold repair covers the paths from
# released registers into them. The buffer stands at its sinks' centre, which keeps the farthest sink's
# clock slew within the limit of 60 ps at TT. It is of the leaf's own kind, except that a group of more
# than 24 sinks gets a BUFx12: a BUFx8 gave 61 ps of slew at TT on 39 sinks, a BUFx12 50 ps.
# Scan enables join their nearest scan_en net directly.
set file [open $reports/eco1_leaves.txt w]
set clock_groups [dict create]
set enable_groups [dict create]
foreach inst $new {
  set kind [[$inst getMaster] getName]
  set pins {}
  if {[regexp {^ICG} $kind]} {
    set pins {CLK SE}
  } elseif {[regexp {^SDFH} $kind] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    set pins {CLK SE}
  } elseif {[regexp {^SDFH} $kind]} {
    set pins {SE}
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 124 "[$inst getName]/$pin is already connected"
    }
    lassign [nearest [expr {$pin eq "CLK" ? $leaves : $enables}] $iterm] net distance
    if {$pin eq "CLK"} {
      dict lappend clock_groups [$net getName] $iterm
    } else {
      dict lappend enable_groups [$net getName] $iterm
    }
    puts $file [format "%s/%s %s %.1f um" [$inst getName] $pin [$net getName] [expr {$distance / 1000.0}]]
  }
}
set index 0
dict for {name sinks} $clock_groups {
  set leaf [$db_block findNet $name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set master [$driver getMaster]
  if {[llength $sinks] > 24} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  }
  set buffer [odb::dbInst_create $db_block $master eco1_clkbuf_$index]
  set net [odb::dbNet_create $db_block eco1_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  set sx 0
  set sy 0
  foreach iterm $sinks {
    $iterm connect $net
    lassign [xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  set master [$buffer getMaster]
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend new $buffer
  dict set new_set [$buffer getName] 1
  puts $file [format "eco1_clkbuf_%d (%s) beside %s for %d sinks, at %.2f %.2f um" $index [[$buffer getMaster] getName] \
    $name [llength $sinks] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  incr index
}

# The new scan enables of one scan_en net hang on a new buffer beside that net's nearest sink, so that
# the released net only gains a short branch and keeps its slew. A BUFx4f gave 385 ps at SS on a net of
# 85 enables, which repair had passed on placement estimates, so a large group gets a BUFx12f. A single
# enable joins the net itself: a buffer for it would add a cell and load the net about as much (a
# BUFx4f's input is 1.03 fF, an SDFHx1's SE 1.11 fF).
set index 0
dict for {name sinks} $enable_groups {
  set enable [$db_block findNet $name]
  if {[llength $sinks] == 1} {
    [lindex $sinks 0] connect $enable
    puts $file "[[[lindex $sinks 0] getInst] getName]/SE joins $name itself"
    continue
  }
  set kind [expr {[llength $sinks] > 24 ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $kind] eco1_tap_enable_$index]
  set net [odb::dbNet_create $db_block eco1_enable_$index]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  lassign [xy [lindex $sinks 0]] x y
  set best ""
  set best_distance 1e18
  foreach iterm [$enable getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq [$buffer getName]} continue
    lassign [xy $iterm] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best [list $sx $sy]
      set best_distance $distance
    }
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {[lindex $best 0] - [$master getWidth] / 2}] [expr {[lindex $best 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend new $buffer
  dict set new_set [$buffer getName] 1
  puts $file "eco1_tap_enable_$index beside a sink of $name for [llength $sinks] scan enables"
  incr index
}
close $file
detailed_placement {*}$detail_place_args

# new cells clear of the protected wires (protect.tcl)
clear_protected_wires $new

# scan stitching
# The new flops are walked from the west, nearest first, and cut into strings at hops of over 40 um.
# Each string goes into the chain just ahead of the nearest core_clk scan flop of the release, so the
# chain gains the string's length.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[[$driver getMTerm] getName] eq "GCLK" ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
set released_flops {}
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $new_set [$inst getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  } elseif {[clock_port [[$inst findITerm CLK] getNet]] eq "core_clk" && ![string match *sync* [$inst getName]]} {
    lappend released_flops [list $inst {*}[center $inst]]
  }
}
# The walk finishes the flops of one clock net before it takes another, the flops on the clock buffer
# first and then those behind each clock gate, because a gated flop's clock arrives a gate's delay after
# the buffer's flops and every scan hop from a buffer's flop to a gated one needs hold buffers.
proc clock_rank {flop} {
  set clock [[[lindex $flop 0] findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [list 1 [$clock getName]]
    }
  }
  return [list 0 [$clock getName]]
}
set remaining {}
foreach flop [lsort -integer -index 1 $flops] {
  lappend remaining [list {*}$flop {*}[clock_rank $flop]]
}
set first [lsearch -index 3 $remaining 0]
if {$first < 0} {
  set first 0
}
set strings {}
set current [list [lindex $remaining $first]]
set remaining [lreplace $remaining $first $first]
while {[llength $remaining]} {
  lassign [lrange [lindex $current end] 1 4] x y - clock
  set same [lsearch -all -index 4 $remaining $clock]
  if {![llength $same]} {
    set same [lsearch -all -index 3 $remaining [lindex [lsort -integer -index 3 $remaining] 0 3]]
  }
  set best 0
  set best_distance 1e18
  foreach index $same {
    lassign [lrange [lindex $remaining $index] 1 2] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set flop [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  if {$best_distance > 40000} {
    lappend strings $current
    set current {}
  }
  lappend current $flop
}
lappend strings $current

# an anchor whose scan input hangs on a port's path would move that port's arc
set file [open $reports/eco1_scan.txt w]
set taken [dict create]
foreach string $strings {
  lassign [lrange [lindex $string 0] 1 2] x y
  set anchor ""
  set best_distance 1e18
  foreach flop $released_flops {
    if {[dict exists $taken [[lindex $flop 0] getName]]} continue
    if {[facing [[[lindex $flop 0] findITerm SI] getNet]] || [port_register [lindex $flop 0]]} continue
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $best_distance} {
      set anchor [lindex $flop 0]
      set best_distance $distance
    }
  }
  dict set taken [$anchor getName] 1
  set si [$anchor findITerm SI]
  set previous [$si getNet]
  $si disconnect
  foreach flop $string {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $si connect $previous
  puts $file "[llength $string] flops ahead of [$anchor getName] ([format %.1f [expr {$best_distance / 1000.0}]] um): [join [lmap flop $string {[lindex $flop 0] getName}] { }]"
}
close $file
utl::info FLW 125 "[llength $flops] new scan flops in [llength $strings] strings"

# chains traced from their scan inputs, for the scan shift simulation
proc scan_sinks {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match scan_in* $pin]} {
      lappend found [list tile $inst $pin]
    } elseif {$depth > 0 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_sinks [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set file [open $reports/scan.chains.rpt w]
puts $file [format "%-6s %8s %10s  %s" chain clock "top flops" "tile chains"]
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[[$db_block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set count 0
  set tiles {}
  set clock ""
  while 1 {
    set sinks [scan_sinks $net 40]
    if {[llength $sinks] != 1} {
      utl::error FLW 126 "chain $chain: [llength $sinks] scan sinks on [$net getName]"
    }
    lassign [lindex $sinks 0] kind object pin
    if {$kind eq "port"} break
    if {$kind eq "flop"} {
      incr count
      if {$clock eq ""} {
        set clock [clock_port [[$object findITerm CLK] getNet]]
      }
      set net [[$object findITerm QN] getNet]
    } else {
      regexp {scan_in\[(\d+)\]} $pin -> index
      lappend tiles [string range [$object getName] 2 end].$index
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
  }
  puts $file [format "%-6d %8s %10d  %s" $chain $clock $count [join $tiles " "]]
}
close $file

foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
save_stage eco1_placed
report_stage eco1_placed
