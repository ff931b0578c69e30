set step $::env(STEP)
set figures $::env(FIGURES)
set build $::env(BUILD)
set handoff $::env(HANDOFF)
file delete $figures
set output [open $figures w]

proc figure {args} {
  puts $::output [join $args \t]
  flush $::output
}

proc readable {args} {
  foreach path $args {
    if {![file readable $path] || [file size $path] == 0} {
      error "missing $path"
    }
  }
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# outline, macros and pins
if {$step eq "outline"} {
  set odb $build/sge_top/final.odb
  set lef $handoff/sge_top.lef
  readable $odb $lef
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  figure die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
  figure core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    figure macro [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
      [um [$box yMax]] [$inst getOrient]
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "pin [$bterm getName] has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] == [$die xMin]} {
      figure pin [$bterm getName] west $layer [um $y] [um [$box getDX]] [um [$box getDY]]
    } elseif {[$box xMax] == [$die xMax]} {
      figure pin [$bterm getName] east $layer [um $y] [um [$box getDX]] [um [$box getDY]]
    } elseif {[$box yMax] == [$die yMax]} {
      figure pin [$bterm getName] north $layer [um $x] [um [$box getDY]] [um [$box getDX]]
    } elseif {[$box yMin] == [$die yMin]} {
      figure pin [$bterm getName] south $layer [um $x] [um [$box getDY]] [um [$box getDX]]
    } else {
      error "pin [$bterm getName] does not touch the die edge"
    }
  }

  # obstructions of the abstract
  set text [read [set file [open $lef]]]
  close $file
  if {![regexp {\nMACRO sge_top\n.*?\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "$lef has no size for sge_top"
  }
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
    error "$lef has no obstructions"
  }
  figure abstract $width $height
  set layer ""
  foreach line [split $obstructions "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set full($layer) 0
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} {
        error "$lef: obstruction outside a layer"
      }
      if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
        set full($layer) 1
      }
    } elseif {[string trim $line] ne ""} {
      error "$lef: unparsed obstruction line '[string trim $line]'"
    }
  }
  foreach layer [lsort -dictionary [array names full]] {
    figure obstruction $layer $full($layer)
  }
  close $output
  exit
}

# timing at one corner
set corner $step
if {$corner ni {slow typical fast}} {
  error "step $corner: outline, slow, typical or fast"
}
source flow/lib/stage.tcl
suppress_message STA 1212
set lib_dir $build/lib
set spef $::env(SPEF)
set handoff_lib $handoff/sge_top_$corner.lib
set netlist $build/sge_top/final.v
set tile_lib [lsearch -inline $macro_libs($corner) *sge_tile_$corner.lib]
readable $netlist $spef $handoff_lib $tile_lib $sdc_func {*}$macro_lefs

# libraries
# Sign-off drops the test-enable condition of the clock gates' falling arc in a copy of the sequential
# libraries, so the same copy is read here.
set liberty $::env(WORK)/liberty
file mkdir $liberty
foreach lib [concat [liberty_files $corner $vts] $macro_libs($corner)] {
  readable $lib
  if {[string match *_SEQ_* [file tail $lib]]} {
    set text [read [set file [open $lib]]]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
      error "$lib: no clock gate arc to mend"
    }
    set lib $liberty/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}
set text [read [set file [open [lsearch -inline [liberty_files $corner L] *_INVBUF_*]]] 4000]
close $file
if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] || ![regexp {nom_temperature : ([-0-9.]+);} $text -> temperature]} {
  error "no operating point in the $corner cell library"
}
figure corner $corner $voltage $temperature

# netlist and parasitics
foreach lef [concat [cell_lefs $vts] $macro_lefs] {
  readable $lef
  read_lef $lef
}
# the tap cells have no timing view
suppress_message ORD 2011
read_verilog $netlist
link_design sge_top
foreach {master count} {sge_tile 12 fakeram_256x64 8} {
  set cells [get_cells -filter "ref_name == $master" *]
  if {[llength $cells] != $count} {
    error "expected $count $master, found [llength $cells]"
  }
  foreach cell $cells {
    if {[$cell liberty_cell] eq "NULL"} {
      error "[get_full_name $cell] has no liberty view"
    }
  }
}
read_spef $spef

# constraints as the flow and sign-off read them
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# clock arrival at the registers, as the SDC's procedures measure it
set clocks {core_clk pclk}
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0 || [dict size $means] != 1} {
    error "$clock reaches no register or is timed at more than one corner"
  }
  set mean($clock) [sta::time_sta_ui [lindex $means 1]]
  set times {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex $corners 1]]
    set name [get_full_name $pin]
    set sink($name) [list $clock $time]
    set sink_of([get_full_name [$pin instance]]) $name
    lappend times $time
  }
  set period [get_property [get_clocks $clock] period]
  figure registers $clock [llength $times] [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f $mean($clock)] \
    [format %.2f [tcl::mathfunc::max {*}$times]] [format %.1f $period]
}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  if {![info exists sink($pin)]} {
    error "reference pin $pin of $clock is no register of the clock"
  }
  figure reference $clock $pin [format %.2f [lindex $sink($pin) 1]]
}

# standalone sta counts the macros' clock pins into the mean
set everything [::clock_arrival::latencies {}]
foreach clock $clocks {
  set times {}
  dict for {pin corners} [dict get $everything $clock] {
    lappend times [sta::time_sta_ui [lindex $corners 1]]
  }
  figure mean_with_macros $clock [llength $times] [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# clock-pin slew, as sign-off takes it
set slew 0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [llength [get_property $pin clocks]] == 0} continue
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set value [sta::time_sta_ui [$vertex slew $edge max]]
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
}
if {$slew_pin eq ""} {
  error "no clocked register clock pin"
}
figure clock_pin_slew [format %.2f $slew] $slew_pin

# rising arrival at a pin, the mean of early and late
proc rising {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "$clock reaches [get_full_name $pin] with no rising edge"
  }
  return [sta::time_sta_ui [lindex [dict get $found $clock] 1]]
}

# macros' clock pins
foreach {kind master pin_name} {tile sge_tile core_clk sram fakeram_256x64 clk} {
  set times {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend times [rising [get_pins [get_full_name $cell]/$pin_name] core_clk]
  }
  figure macro_clock $kind [llength $times] [format %.2f [tcl::mathfunc::min {*}$times]] \
    [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [format %.2f [tcl::mathfunc::max {*}$times]]
}

# clock tree paths and input limits of a liberty view, {pin,side,edge value}
proc tree_paths {path} {
  set text [read [set file [open $path]]]
  close $file
  if {![regexp {\n\s*time_unit\s*: "1ps";} $text]} {
    error "$path is not in ps"
  }
  set found [dict create]
  set pin ""
  set direction ""
  set side ""
  set edge ""
  set limits [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set side ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
      set direction ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set side ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      if {$direction eq "input" && $pin ne ""} {
        dict set limits $pin none
      }
    } elseif {$direction eq "input" && $pin ne "" && [regexp {^\s*max_transition : ([0-9.]+);} $line -> limit]} {
      dict set limits $pin $limit
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    } elseif {[regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$side ne "" && [regexp {^\s*values\("([-0-9.]+)"\);$} $line -> value]} {
      dict set found $pin,$side,$edge $value
    }
  }
  dict set found limits $limits
  return $found
}

set tile_tree [tree_paths $tile_lib]
if {![dict exists $tile_tree core_clk,min,rise] || ![dict exists $tile_tree core_clk,max,rise]} {
  error "$tile_lib has no rising clock tree path at core_clk"
}
figure tile_tree [dict get $tile_tree core_clk,min,rise] [dict get $tile_tree core_clk,max,rise]

set view_tree [tree_paths $handoff_lib]
foreach clock $clocks {
  if {![dict exists $view_tree $clock,min,rise] || ![dict exists $view_tree $clock,max,rise]} {
    error "$handoff_lib has no rising clock tree path at $clock"
  }
  figure view_tree $clock [dict get $view_tree $clock,min,rise] [dict get $view_tree $clock,max,rise]
}
set counts [dict create]
dict for {pin limit} [dict get $view_tree limits] {
  dict incr counts $limit
}
set unlimited [dict keys [dict filter [dict get $view_tree limits] value none]]
figure view_inputs [dict size [dict get $view_tree limits]] [join [lmap {limit count} $counts {string cat $limit = $count}] ,] \
  [join [lrange $unlimited 0 4] ,]

# the constraints as read, from the timer's own copy
set written $::env(WORK)/$corner.sdc
write_sdc -no_timestamp $written
set text [read [set file [open $written]]]
close $file
regsub -all {\\\n\s*} $text " " text
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} $line \
      -> direction value clock options ports]} {
    set sides [lmap side {min max} {if {[string match "* -$side *" "$options "]} {set side} else continue}]
    foreach port $ports {
      foreach side [expr {[llength $sides] ? $sides : {min max}}] {
        lappend delay($port,$direction,$side) [format %.1f $value]
      }
    }
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    error "$written: unparsed line '$line'"
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (.*)$} $line -> check value objects]} {
    foreach clock $clocks {
      if {$clock in [string map {\{ " " \} " " [ " " ] " "} $objects]} {
        set uncertainty($clock,$check) [format %.1f $value]
      }
    }
  } elseif {[regexp {^set_timing_derate (.*)$} $line -> words]} {
    figure derate $words
  } elseif {[regexp {^set_driving_cell -lib_cell (\S+) } $line -> cell]} {
    set drivers($cell) 1
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) } $line -> value]} {
    set loads([format %.1f $value]) 1
  } elseif {[regexp {^set_max_delay .*-from \[get_ports \{(core_rst_n|presetn)\}\] .* ([0-9.]+)$} $line -> port value]} {
    set bound($port) [format %.1f $value]
  }
}
foreach clock $clocks {
  if {![info exists uncertainty($clock,setup)] || ![info exists uncertainty($clock,hold)]} {
    error "$written: no setup and hold uncertainty on $clock"
  }
  figure uncertainty $clock $uncertainty($clock,setup) $uncertainty($clock,hold)
}
if {![array size drivers] || ![array size loads]} {
  error "$written: no driving cell or no load"
}
figure driver [join [lsort [array names drivers]] ,]
figure load [join [lsort [array names loads]] ,]

# port groups: label, bounded by a set_max_delay alone, ports
set groups {
  {act_valid, act_data} 0 {act_valid act_data[*]}
  {act_ready} 0 {act_ready}
  {wfill_valid, wfill_data} 0 {wfill_valid wfill_data[*]}
  {wfill_ready} 0 {wfill_ready}
  {psum_valid, psum_data} 0 {psum_valid psum_data[*]}
  {fault_flag, irq} 0 {fault_flag[*] irq}
  {scan_in[0] to scan_in[7]} 0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  {scan_out[0] to scan_out[7]} 0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  {core_rst_n} 1 {core_rst_n}
  {psel, penable, pwrite, paddr, pwdata} 0 {psel penable pwrite paddr[*] pwdata[*]}
  {prdata, pready, pslverr} 0 {prdata[*] pready pslverr}
  {scan_in[8]} 0 {scan_in[8]}
  {scan_out[8]} 0 {scan_out[8]}
  {presetn} 1 {presetn}
}

proc path_ends {side direction ports} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  return [find_timing_paths -path_delay $side $option $ports -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
}

set worst ""
set port_registers {}
foreach {label bounded names} $groups {
  set ports [get_ports $names]
  set directions [lsort -unique [lmap port $ports {get_property $port direction}]]
  if {[llength $ports] == 0 || [llength $directions] != 1} {
    error "ports of $label: [llength $ports] ports, directions $directions"
  }

  # budgets
  set budget {}
  foreach direction {input output} {
    foreach side {max min} {
      set values {}
      foreach port $ports {
        set key [get_full_name $port],$direction,$side
        if {[info exists delay($key)]} {
          lappend values {*}$delay($key)
        } elseif {$direction eq $directions && !$bounded} {
          error "[get_full_name $port] has no $side $direction delay"
        }
      }
      lappend budget [expr {[llength $values] ? [join [lsort -unique -real $values] ,] : "-"}]
    }
  }
  if {$bounded} {
    if {![info exists bound($label)]} {
      error "$written: no set_max_delay from $label"
    }
    set budget [list $bound($label) - - -]
  }

  # registers at the ends of the paths
  set setup_ends [path_ends max $directions $ports]
  if {[llength $setup_ends] == 0} {
    error "no path from or to $label"
  }
  set registers {}
  if {$directions eq "input"} {
    foreach end $setup_ends {
      set instance [get_full_name [[$end pin] instance]]
      if {[info exists sink_of($instance)]} {
        lappend registers $sink_of($instance)
      }
    }
  } else {
    foreach pin [get_fanin -to $ports -flat -startpoints_only] {
      if {[info exists sink([get_full_name $pin])]} {
        lappend registers [get_full_name $pin]
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no register on the paths of $label"
  }
  if {!$bounded} {
    lappend port_registers {*}$registers
  }
  set times [lmap register $registers {lindex $sink($register) 1}]
  set group_clocks [lsort -unique [lmap register $registers {lindex $sink($register) 0}]]

  # slacks
  set end [lindex $setup_ends 0]
  set setup [ps [$end slack]]
  set start [get_full_name [[[$end path] start_path] pin]]
  if {!$bounded && ($worst eq "" || $setup < [lindex $worst 0])} {
    set worst [list $setup $start [get_full_name [$end pin]]]
  }
  if {$bounded} {
    if {![$end is_path_delay]} {
      error "the worst path from $label is not its set_max_delay bound"
    }
    set hold -
  } else {
    set hold_ends [path_ends min $directions $ports]
    if {[llength $hold_ends] == 0} {
      error "no hold path from or to $label"
    }
    set hold [ps [[lindex $hold_ends 0] slack]]
  }
  figure group $label [join $group_clocks ,] [llength $registers] \
    [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [format %.2f [tcl::mathfunc::min {*}$times]] \
    [format %.2f [tcl::mathfunc::max {*}$times]] $setup $hold {*}$budget
}
figure worst_port {*}$worst

# offset of the port registers from their clock's mean
foreach clock $clocks {
  set count 0
  set offset -1
  foreach register [lsort -unique $port_registers] {
    lassign $sink($register) register_clock time
    if {$register_clock ne $clock} continue
    incr count
    if {abs($time - $mean($clock)) > $offset} {
      set offset [expr {abs($time - $mean($clock))}]
      set farthest $register
    }
  }
  if {$count == 0} {
    error "no port register on $clock"
  }
  figure port_registers $clock $count [format %.2f $offset] $farthest
}

# clock gates behind the valid ports
foreach {gate port} {u_input.u_gate_a0 act_valid u_fill.u_gate_data wfill_valid} {
  set cells [get_cells -quiet $gate.*]
  if {[llength $cells] != 1 || ![string match ICG* [get_property $cells ref_name]]} {
    error "no single clock gate $gate"
  }
  set name [get_full_name $cells]
  set offset [expr {[rising [get_pins $name/CLK] core_clk] - $mean(core_clk)}]

  # each search frees the path ends of the one before
  set end [lindex [find_timing_paths -path_delay max -to [get_pins $name/ENA] -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    error "no setup check at $name/ENA"
  }
  set slack [ps [$end slack]]
  set start [get_full_name [[[$end path] start_path] pin]]
  set end [lindex [find_timing_paths -path_delay max -from [get_ports $port] -to [get_pins $name/ENA]] 0]
  if {$end eq ""} {
    error "no path from $port to $name/ENA"
  }
  figure gate $gate [get_property $cells ref_name] [format %.2f $offset] $slack $start [ps [$end slack]]
}
close $output
