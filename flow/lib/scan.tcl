# the flow's scan_replace fails on ASAP7, and swapMaster refuses masters with other pins,
# so each flop is created again under its own name
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    # SI takes the flop's own QN until the chains are stitched, which gives it the load of a chain
    [$flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  utl::info FLW 2 "$count flops swapped to scan flops"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer between a scan port and its chain, put at the pin for detailed placement to legalize
proc buffer_scan_port {master port_net chain_net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pin [lindex [$port_net getBTerms] 0]
  set x [expr {min([[$pin getBBox] xMin], [[$block getDieArea] xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x [[$pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
  if {[$pin getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
  }
}

# Flops {inst x y} walked in strips of rows, the first strip from west to east, or east to west if
# reversed. A strip height of sqrt(3 w h / n) gives the shortest walk over n flops in a w by h box.
proc serpentine {flops reverse} {
  set flops [lsort -integer -index 2 $flops]
  set bottom [lindex $flops 0 2]
  set height [expr {[lindex $flops end 2] - $bottom + 1}]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
  set strips [expr {max(1, round($height / sqrt(3.0 * $width * $height / [llength $flops])))}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $flops {
      if {([lindex $flop 2] - $bottom) * $strips / $height == $strip} {
        lappend members $flop
      }
    }
    set direction [expr {($strip + $reverse) % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $direction -index 1 $members]
  }
  return $ordered
}

# One chain for each scan_in port, over a band of rows with an equal share of the flops. Inside a
# band the flops of one clock gate follow each other, because a hop between two gated branches
# can differ in clock arrival by more than a flop's clock-to-output and would need hold buffers.
# The groups are taken from west to east.
proc stitch_scan_chains {buffer report} {
  set block [ord::get_db_block]
  set chains 0
  while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
    incr chains
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[center $inst]]
    }
  }
  set flops [lsort -integer -index 2 $flops]

  # scan_out ports come from synthesis tied low
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [$block findBTerm scan_out\[$chain\]]
    set net [$pin getNet]
    $pin disconnect
    if {[llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          [$iterm getInst] setDoNotTouch 0
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $net
    }
  }

  set file [open $report w]
  puts $file [format "%-6s %6s %12s %16s %16s" chain flops "clock nets" "flop to flop um" "band y um"]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {[llength $flops] / $chains + ($chain < [llength $flops] % $chains)}]
    set band [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count

    set groups [dict create]
    foreach flop $band {
      dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set centers {}
    dict for {net members} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
      lappend centers [list $net $x]
    }
    set ordered {}
    foreach center [lsort -integer -index 1 $centers] {
      lassign $center net x
      set reverse [expr {[llength $ordered] > 0 && [lindex $ordered end 1] > $x}]
      lappend ordered {*}[serpentine [dict get $groups $net] $reverse]
    }

    set previous [odb::dbNet_create $block scan_in_$chain]
    buffer_scan_port $buffer [[$block findBTerm scan_in\[$chain\]] getNet] $previous scan_in_buffer_$chain
    set length 0
    set last [lrange [lindex $ordered 0] 1 2]
    foreach flop $ordered {
      lassign $flop inst x y
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      set last [list $x $y]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set scan_out [odb::dbNet_create $block scan_out\[$chain\]]
    [$block findBTerm scan_out\[$chain\]] connect $scan_out
    buffer_scan_port $buffer $scan_out $previous scan_out_buffer_$chain

    set length [format %.1f [ord::dbu_to_microns $length]]
    set rows [format "%.1f to %.1f" [ord::dbu_to_microns [lindex $band 0 2]] [ord::dbu_to_microns [lindex $band end 2]]]
    puts $file [format "%-6d %6d %12d %16s %16s" $chain [llength $ordered] [dict size $groups] $length $rows]
    utl::info FLW 6 "scan chain $chain: [llength $ordered] flops on [dict size $groups] clock nets, $length um from flop to flop"
  }
  close $file
}
