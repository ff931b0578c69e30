source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/sge_top/neighbours.tcl
set ::clock_tree_built 1
# The clock pass starts from the routed database and delays early registers, the skew pass moves late
# registers onto earlier clock nets, and the slew pass repairs on the skew pass's extraction and routes
# again, inside the box of their pins, the nets that give a pin too much slew and those that came out
# far out of their way. Each pass repairs hold and setup too. Up to ec484cc a hold pass and a
# detour pass stood between the clock and the skew pass, each with a detailed route of the whole top
# (32.5 and 34.4 minutes in its release run).
set pass $::env(PASS)
set from [dict get {clock route skew eco_clock slew eco_skew} $pass]
open_stage $from
read_spef $build/$block/$from.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports
report_stage eco_$pass.before

if {$pass eq "slew"} {
  # nets over 300 ps of slew at a pin, at SS on the extracted route
  # In the fifth full pass two nets from the west strip to the repeaters beyond tile 4
  # (act_row_data[210] and [214]) came out of the full route 310 and 325 um long for pins 92 um
  # apart: the global router found the M6 tracks in the band of tile 4's act_data pins full and sent
  # them round the tile row on M3, down to the die's bottom edge or up to its top edge, in the full
  # route and again in the detour pass. Their INVx2 drivers gave 421 and 397 ps at the far repeaters
  # (sign-off allows 320), and no driver size would do, since the wire alone gave about 300 ps
  # (INVx11 still read 310 ps). Their neighbours cross the same band straight on M6, about 20 wires in
  # each 5 um of its height, where a tile row offers about 60, so the router's count is at fault.
  # Such a net loses its wire and is kept from the repairs below, and eco_route.tcl gives it the box
  # around its pins as its guide, on every layer, in which the detailed router finds free tracks.
  # With the two nets routed so (91 and 90 um), the skew pass's worst hold at SS read +0.1 ps in
  # sign-off, so this pass also repairs hold and setup on the extraction, as the clock pass does.
  set slew_nets {}
  set slew_sta_nets {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 300} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND CLOCK}} {
      utl::error FLW 56 "[get_full_name $pin]: [format %.1f $slew] ps on the [$db_net getSigType] net [$db_net getName], which this pass does not route"
    }
    utl::info FLW 57 "[get_full_name $pin]: [format %.1f $slew] ps at SS on [$db_net getName]"
    dict set slew_nets [$db_net getName] $db_net
    dict set slew_sta_nets [$db_net getName] $net
  }

  # nets far out of their way
  # The ECO routes again the nets that its edits touched, after a fresh global route, and a few of them
  # came out far out of their way: in the second full pass one net from a buffer to three tiles ran
  # 737 um for pins 179 um apart, over 20 kohm, which gave 1.56 ns of slew at a tile input and 133 ps
  # of setup miss in flat timing. A net whose wire is longer than twice the half perimeter of its pins
  # plus 40 um (scripts/detours.py) is routed again in the box of its pins as well. A pass of its own
  # once routed such nets again after a fresh global route, which sent the two nets above round the
  # tile row once more.
  set db_block [ord::get_db_block]
  write_def $reports/$from.def
  set pins [open $reports/$from.pins w]
  foreach db_net [$db_block getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} continue
    foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
      set box [$term getBBox]
      puts $pins "[$db_net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
  }
  close $pins
  set far [split [string trim [exec python3 scripts/detours.py $reports/$from.def $reports/$from.pins]] "\n"]
  file delete $reports/$from.def $reports/$from.pins
  set far [lsearch -all -inline -not -exact $far ""]
  foreach name $far {
    set db_net [$db_block findNet $name]
    if {$db_net eq "NULL"} {
      utl::error FLW 13 "detours.py names $name, which is not a net"
    }
    if {[$db_net getSigType] eq "CLOCK"} {
      utl::error FLW 65 "the clock net $name is far out of its way, and this pass does not route clock nets"
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      utl::error FLW 66 "no timing net for $name"
    }
    dict set slew_nets $name $db_net
    dict set slew_sta_nets $name $net
  }
  utl::info FLW 12 "[llength $far] nets far out of their way: [join $far {, }]"

  dict for {name db_net} $slew_nets {
    if {[$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
    set_dont_touch [dict get $slew_sta_nets $name]
  }
}

# Only new and resized cells may move, so the placed cells are locked while the edits are legalized.
set db_block [ord::get_db_block]
set placed {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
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

proc gate_name {pin} {
  set gate [clock_gate $pin]
  return [expr {$gate eq "" ? "" : [get_full_name $gate]}]
}

if {$pass eq "clock"} {
  # early registers
  # The tree builder balances gated branches against the rest coarsely, and it hangs a few registers
  # on nets between buffers. After routing, the output registers of tile 8 and a few others got their
  # clock up to 134 ps ahead of the registers' mean at SS, where the port registers must lie within
  # 50 ps of it, and the registers on nets between buffers saw up to 109 ps of slew at TT. Buffers are
  # put in front of each clock gate whose registers are all early, and in front of the other early
  # registers of a net, one a round, until each group lies within 25 ps of the mean.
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

if {$pass eq "skew"} {
  # late port registers
  # In the fourth full build the tree reached three fault-flag registers in the channels between tile
  # columns through a chain of four wire repeaters, 59 to 91 ps after the registers' mean at SS, where
  # a port register must lie within 50 ps of it. Each port register more than 35 ps late gets a buffer
  # of its own beside it, fed from the nearest clock net under the same clock gate whose driver
  # switches 25 to 75 ps before the mean. The candidates are tried in order of distance until the
  # register reads 5 to 30 ps after the mean on placement estimates. Moving a register further ahead
  # cut the hold margin of its scan successor (a first trial, which also moved three late registers
  # that reach no port, left -15 ps at FF on one of them).
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  # registers that an input reaches, and those behind each output's buffers and inverters
  set port_registers {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [$end pin]]] 1
  }
  foreach port [all_outputs] {
    set net [get_nets -quiet [get_full_name $port]]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    while {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match SDFH* $master]} {
        dict set port_registers [get_full_name $cell] 1
      }
      if {![regexp {^(BUF|INV)} $master]} break
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
  }
  set late {}
  set extracted_offset [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set register [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $register ref_name]] && [dict exists $port_registers [get_full_name $register]]
        && [clock_arrival $pin] - $mean > 35} {
      lappend late $pin
      dict set extracted_offset [get_full_name $pin] [expr {[clock_arrival $pin] - $mean}]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  set drivers {}
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set pin [get_pins -of_objects $sta_net -filter "direction == output"]
    # nets of pclk's tree have no core_clk arrival
    if {[catch {clock_arrival $pin} arrival]} continue
    set offset [expr {$arrival - $mean}]
    if {$offset < -75 || $offset > -25} continue
    set load [lindex [get_pins -of_objects $sta_net -filter "direction == input"] 0]
    if {$load eq ""} continue
    lappend drivers [list $net [$driver getInst] [gate_name $load]]
  }
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set old_nets {}
  set skew_buffers 0
  foreach pin $late {
    set name [get_full_name $pin]
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock_term [$register findITerm CLK]
    set old_net [$clock_term getNet]
    lappend old_nets [$old_net getName]
    set gate [gate_name $pin]
    set before [dict get $extracted_offset $name]
    lassign [$register getLocation] x y
    set candidates {}
    foreach entry $drivers {
      lassign $entry net driver driver_gate
      if {$driver_gate ne $gate || $net eq $old_net} continue
      lassign [$driver getLocation] driver_x driver_y
      lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    set buffer [odb::dbInst_create $db_block $buffer_master eco_skew_$skew_buffers]
    set buffer_net [odb::dbNet_create $db_block eco_skew_${skew_buffers}_net]
    $buffer_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock_term disconnect
    $clock_term connect $buffer_net
    [$buffer findITerm Y] connect $buffer_net
    # Of the ten nearest, the net that moves the register least. Where none of them serves, the next
    # twenty are tried: in the fifth full pass, u_loader.addr[11]_reg had no net among its ten nearest
    # that brought it 5 to 30 ps after the mean.
    set placed_offset ""
    set sorted [lsort -integer -index 0 $candidates]
    foreach {first last} {0 9 10 29} {
      foreach candidate [lrange $sorted $first $last] {
        set net [lindex $candidate 1]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set offset [expr {[clock_arrival $pin] - [mean_clock_arrival core_clk slow]}]
        if {$offset >= 5 && $offset <= 30 && ($placed_offset eq "" || $offset > $placed_offset)} {
          set placed_offset $offset
          set placed_net $net
        }
        [$buffer findITerm A] disconnect
      }
      if {$placed_offset ne ""} break
    }
    # A register that no net can bring into that band stays where it is, if its extracted clock lies
    # within 45 ps of the mean (sign-off allows 50). In the fifth full pass, u_loader.addr[11]_reg read
    # +40.8 ps extracted and +67.5 ps on placement estimates.
    if {$placed_offset eq ""} {
      if {$before > 45} {
        utl::error FLW 30 "$name: [format %+.1f $before] ps from the mean extracted, and no clock net among the 30 nearest brings it 5 to 30 ps after it"
      }
      $clock_term disconnect
      $clock_term connect $old_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      set old_nets [lrange $old_nets 0 end-1]
      utl::info FLW 55 "$name: left on [$old_net getName] at [format %+.1f $before] ps from the mean extracted, since no clock net among the 30 nearest brings it 5 to 30 ps after it"
      continue
    }
    [$buffer findITerm A] connect $placed_net
    utl::info FLW 31 "$name: [format %+.1f $placed_offset] ps from the mean through eco_skew_$skew_buffers on [[[$buffer findITerm A] getNet] getName]"
    incr skew_buffers
  }

  # A clock net left without loads keeps its driver, which then has no route to guide it (DRT-0222),
  # so such drivers are taken out, up the tree while their input net loses its last load.
  set removed 0
  set names [lsort -unique $old_nets]
  while {[llength $names] > 0} {
    set net [$db_block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set placed [lsearch -all -inline -not -exact $placed $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  utl::info FLW 33 "$removed clock buffers left without loads taken out"
  global_connect
  estimate_parasitics -placement
  utl::info FLW 32 "$skew_buffers late registers moved onto earlier clock nets"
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
repair_timing -setup -setup_margin 15

# resized cells may move
foreach inst $placed {
  set name [$inst getName]
  if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} { $inst setPlacementStatus PLACED }
}
# cells that the ECO puts on a port's net go to the pin, and the port cells are fixed again after
move_port_cells 1 1
detailed_placement {*}$detail_place_args
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
fix_port_cells 1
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

set edited {}
foreach inst $moved {
  dict set edited [$inst getName] $inst
}
foreach inst [$db_block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    dict set edited [$inst getName] $inst
  }
}
reroute_neighbours $db_block $edited

if {$pass eq "slew"} {
  # the box of each such net's pins, one gcell wider on every side, on the gcell grid
  set grid [$db_block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 59 "$from has no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  proc below {lines value} {
    set result [lindex $lines 0]
    foreach line $lines { if {$line <= $value} { set result $line } }
    return $result
  }
  proc above {lines value} {
    foreach line $lines { if {$line >= $value} { return $line } }
    return [lindex $lines end]
  }
  set file [open $reports/eco_edited_slew.boxes w]
  dict for {name db_net} $slew_nets {
    set boxes [concat [lmap iterm [$db_net getITerms] {$iterm getBBox}] [lmap bterm [$db_net getBTerms] {$bterm getBBox}]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    puts $file "$name [below $grid_x [expr {$x0 - $gcell}]] [below $grid_y [expr {$y0 - $gcell}]] [above $grid_x [expr {$x1 + $gcell}]] [above $grid_y [expr {$y1 + $gcell}]]"
    unset_dont_touch [dict get $slew_sta_nets $name]
  }
  close $file
  utl::info FLW 58 "[dict size $slew_nets] nets over 300 ps or far out of their way routed again inside the box of their pins: [join [dict keys $slew_nets] {, }]"
}
save_stage eco_edited_$pass
