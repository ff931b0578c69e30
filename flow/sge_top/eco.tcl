source flow/lib/stage.tcl
set ::clock_tree_built 1
# The ECO runs twice: the clock pass starts from the routed database and delays early registers,
# and the hold pass repairs what the clock pass's routed buffers left.
set pass $::env(PASS)
set from [dict get {clock route hold eco_clock} $pass]
open_stage $from
read_spef $build/$block/$from.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports
report_stage eco_$pass.before

# Only new and resized cells may move, so the placed cells are locked while the edits are legalized.
set db_block [ord::get_db_block]
set placed {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set connections {}
foreach net [$db_block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
# A resized or moved cell keeps its old wires, whose ends then miss its pins: the clock pass of the
# first run left one net open that way. Each cell's master and place are kept to find them.
set cells {}
foreach inst [$db_block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$pass eq "clock"} {
  # early registers
  # The tree builder balances gated branches against the rest coarsely, and it hangs a few registers
  # on nets between buffers. After routing, the output registers of tile 8 and a few others got their
  # clock up to 134 ps ahead of the registers' mean at SS, where the port registers must lie within
  # 50 ps of it, and the registers on nets between buffers saw up to 109 ps of slew at TT. Buffers are
  # put in front of each clock gate whose registers are all early, and in front of the other early
  # registers of a net, one a round, until each group lies within 25 ps of the mean.
  proc clock_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
  }

  # clock pin of the first clock gate above a register, or nothing on an ungated branch
  proc clock_gate {pin} {
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} { return "" }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} { return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] }
      if {![regexp {^(BUF|CKINV|INV)} $master]} { return "" }
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }

  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set gate [clock_gate $pin]
      lappend registers [list $pin [expr {$gate eq "" ? [list net [get_full_name [get_nets -of_objects $pin]]] : [list gate $gate]}]]
    }
  }
  set clock_buffers 0
  for {set round 0} {$round < 12} {incr round} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival core_clk slow]
    set groups [dict create]
    foreach register $registers {
      lassign $register pin key
      dict lappend groups $key [list $pin [expr {[clock_arrival $pin] - $mean}]]
    }
    set loads {}
    dict for {key members} $groups {
      set offsets [lmap member $members {lindex $member 1}]
      if {[lindex $key 0] eq "gate" && [tcl::mathfunc::max {*}$offsets] < -25} {
        lappend loads [list [lindex $key 1]]
      } else {
        set early [dict create]
        foreach member $members {
          set pin [lindex $member 0]
          if {[lindex $member 1] < -40} { dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin }
        }
        lappend loads {*}[dict values $early]
      }
    }
    utl::info FLW 9 "round $round: [llength $loads] groups early, registers' mean [format %.1f $mean] ps"
    if {[llength $loads] == 0} break
    foreach pins $loads {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name eco_clock_$clock_buffers
      [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
      incr clock_buffers
    }
  }
  utl::info FLW 8 "$clock_buffers clock buffers ahead of early registers in $round rounds"
}

# slew, capacitance and timing
# Sign-off read a few slews over the limit at SS after routing, which the placement estimate missed.
# The hold margin covers the difference between the flow's two-corner session and sign-off, which
# times the fast corner alone.
repair_design

# repair_design reads the new nets by wire load (EST-0027) and left six outputs over the slew limit
# of 320 ps at SS in the first run (a BUFx2 driving one act_data bit to three tiles, 361 ps). Each
# output over 300 ps at the slow corner gets the next larger cell of its kind and threshold voltage.
proc stronger {master} {
  global dont_use_cells
  if {![regexp {^([A-Z]+[0-9]*)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive f vt]} { return "" }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${kind}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> size] || $size <= $drive || $size >= $best_drive} continue
      set barred 0
      foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set barred 1 } }
      if {!$barred} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}
set upsized 0
set buffered 0
set dbu [$db_block getDbUnitsPerMicron]
for {set round 0} {$round < 3} {incr round} {
  set slow {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[get_property $pin slew_max] > 300} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] getType] eq "CORE"} { lappend slow [list $inst $pin] }
    }
  }
  if {[llength $slow] == 0} break
  foreach entry $slow {
    lassign $entry inst pin
    set master [stronger [[$inst getMaster] getName]]
    if {$master ne ""} {
      replace_cell [$inst getName] $master
      incr upsized
      continue
    }
    # A register has no larger size (the first ECO met one driving three tiles): its net gets a
    # buffer beside it, which then drives the wire.
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_slew_$buffered
    incr buffered
  }
}
utl::info FLW 11 "$upsized cells resized and $buffered outputs buffered for slew"

# Sign-off read -2.1 ps of setup where the first run's last flow session read +12.3 ps (an input path
# to u_loader.sram_ce[2]), so setup is repaired to 15 ps.
repair_timing -hold -hold_margin 8
# In the hold pass, which starts from CUGR's route of the clock pass, setup repair stopped at once on
# a net whose driver and one load share a cell of the routing grid: the resizer found a route to one of
# its two pins (RSZ-0074, net233), with and without buffering and with the guides cleared. That pass
# therefore repairs setup on placement estimates of the nets.
if {$pass eq "hold"} {
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 15

# resized cells may move
foreach inst $placed {
  set name [$inst getName]
  if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} { $inst setPlacementStatus PLACED }
}
detailed_placement {*}$detail_place_args
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement

# the router keeps old wires on a net whose pins changed, so those nets are routed again from scratch
set changed 0
foreach net [$db_block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $name]
      || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]])} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set moved {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
}
utl::info FLW 7 "$changed nets routed again, [llength $moved] cells resized or moved"

# The detailed router stopped in the release build's clock pass (DRT-1231) on a scan-enable pin of an
# unmoved register beside a new hold buffer, whose old wire kept an access point that the new cell
# had blocked. The signal nets of every cell that abuts a new or moved cell, in its row or the rows
# next to it, are therefore routed again too. Clock nets keep their wires, as the clock pass balanced
# them on those routes.
set edited {}
foreach inst $moved {
  dict set edited [$inst getName] $inst
}
foreach inst [$db_block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    dict set edited [$inst getName] $inst
  }
}
set row_height [[lindex [$db_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {$dbu / 2}]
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
save_stage eco_edited_$pass
