source flow/lib/stage.tcl
set corner $::env(CORNER)
set views $build/$block/views
file mkdir $views

# One corner a session, or the fast view takes the slow clock-to-output. Both levels' SDCs leave their
# inputs undriven here, because write_timing_model would add the clocks' drivers to every arc and the
# checks are tabulated against each pin's slew.
define_corners $corner
foreach lib [concat [liberty_files $corner $vts] $macro_libs($corner)] {
  read_liberty -corner $corner $lib
}
read_db $build/$block/final.odb
set ::writing_views 1
set ::clock_tree_built 1
read_constraints $sdc_func
# the SDCs leave out their port budgets here, and with them the call that propagates the clocks
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# the kit has one set of extraction rules, so every corner reads the same parasitics
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.spef
}
read_spef $views/$design.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# The model gives no slew limit at the inputs, so the top neither repaired nor checked the slew at the
# tiles' inputs: on the second full pass's top, 525 tile inputs read more than 320 ps at SS (up to
# 1.56 ns on a detoured net, which missed setup by 133 ps in flat timing). Each input pin gets the
# kit's limit of 320 ps, which its first cells inside the tile have too. Liberty's
# default_max_transition would not serve: the timer applies it to outputs only.
set path $views/${design}_$corner.lib
set file [open $path]
set text [read $file]
close $file
set limited [regsub -all {(pin\("[^"]+"\) \{\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320.0;" text]
if {$limited == 0} {
  utl::error FLW 14 "no input pin in $path to limit"
}

# the top's clock tree paths, measured before the tabulation below unsets the derates
if {$block eq "sge_top"} {
  # The model picks the earliest and latest sink by latency with a tile's own clock tree path added, but
  # writes only the arrival at the chosen pin and leaves the derates out, so at TT the top's core_clk
  # read 304.7 ps early and 205.1 ps late (a tile's pin). Both paths are measured again with the
  # derates over every register, a tile counting its own registers by its clock tree paths.
  proc tree_values {lines} {
    set found [dict create]
    set pin ""
    set side ""
    set index 0
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set side ""
      } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
      } elseif {[regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
      } elseif {$side ne "" && [regexp {^\s*values\("([-0-9.]+)"\);$} $line -> value]} {
        dict set found $pin,$side,$edge [list $index $value]
      }
      incr index
    }
    return $found
  }

  set file [open [lsearch -inline $macro_libs($corner) *sge_tile_$corner.lib]]
  set tile_tree [tree_values [split [read $file] "\n"]]
  close $file
  set lines [split $text "\n"]
  set tree [tree_values $lines]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [all_registers -clock_pins -fall_clock $name]]} {
      utl::error FLW 35 "registers on the falling edge of $name"
    }
    set offset(rise) 0
    set offset(fall) [sta::time_sta_ui [lindex [$clock waveform] 1]]
    array unset arrival
    foreach pin [all_registers -clock_pins -clock $name] {
      set tile [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sge_tile"}]
      foreach side {min max} {
        foreach edge {rise fall} {
          set inside 0
          if {$tile} {
            if {![dict exists $tile_tree core_clk,$side,$edge]} {
              utl::error FLW 34 "no $side clock tree path ($edge) at core_clk in the tile's $corner view"
            }
            set inside [lindex [dict get $tile_tree core_clk,$side,$edge] 1]
          }
          lappend arrival($side,$edge) [expr {[get_property $pin arrival_${side}_$edge] - $offset($edge) + $inside}]
        }
      }
    }
    foreach side {min max} {
      foreach edge {rise fall} {
        if {![dict exists $tree $name,$side,$edge]} {
          utl::error FLW 36 "no $side clock tree path ($edge) on $name in $path"
        }
        set value [format %.5f [tcl::mathfunc::$side {*}$arrival($side,$edge)]]
        set index [lindex [dict get $tree $name,$side,$edge] 0]
        lset lines $index [regsub {"[-0-9.]+"} [lindex $lines $index] "\"$value\""]
        utl::info FLW 37 "$name $side clock tree path ($edge) $value ps, was [lindex [dict get $tree $name,$side,$edge] 1]"
      }
    }
  }
  set text [join $lines "\n"]
}

# Every check at the inputs is measured again with the derates, over the slews the parent can give the
# data pins and the clocks, and every clock-to-output arc is tabulated over its clock's slew.
# write_timing_model takes the checks from ideal edges without the derates and the arcs from the late
# arrival, which read the tile's pins up to 33 ps better than flat timing on the third full pass and
# the top's up to 41 ps better than its own netlist.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set port_clock($name) $clock
    lappend clock_ports [get_ports $name]
  }
}

# each port against the clock the model relates it to
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    if {![info exists port_clock($related)]} {
      utl::error FLW 38 "$pin: related pin $related of $path is no clock's port"
    }
    if {[info exists related_pin($pin)] && $related_pin($pin) ne $related} {
      utl::error FLW 39 "$pin is timed against both $related_pin($pin) and $related in $path"
    }
    set related_pin($pin) $related
  }
}
set inputs {}
set outputs {}
foreach name [lsort -dictionary [array names related_pin]] {
  set port [get_ports $name]
  set clock $port_clock($related_pin($name))
  if {[get_property $port direction] eq "input"} {
    set period($name) [get_property $clock period]
    set_input_delay 0 -clock $clock $port
    lappend inputs $port
  } else {
    set_output_delay 0 -clock $clock $port
    lappend outputs $port
  }
}
set_clock_uncertainty 0 [all_clocks]
set_load 0 $outputs

# Each input's load, early and late. The model gives the late one alone, which made the top's driver
# of core_clk 1.7 ps slower on the early clock at SS than in flat timing.
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  foreach load_side {min max} {
    set pins [$net pin_capacitance $corner $load_side]
    set wire [$net wire_capacitance $corner $load_side]
    set load($load_side,$name) [sta::capacitance_sta_ui [expr {$pins + $wire}]]
  }
}

# Setup and hold at each pair of slews. With no uncertainty and every input at its clock's own edge,
# the period less the setup slack and the negated hold slack are the margins the model writes.
set data_slews {0 10 20 30 40 60 80 120 160 240 320}
set clock_slews {0 5 10 15 20 25 30 40 60 80}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    # a driving cell would override the slews set here
    foreach port [concat $clock_ports $inputs] {
      set name [get_full_name $port]
      set slew [expr {[info exists port_clock($name)] ? $clock_slew : $data_slew}]
      foreach edge {rise fall} {
        set measured [get_property $port slew_max_$edge]
        if {abs($measured - $slew) > 0.01} {
          utl::error FLW 26 "$name reads a $edge slew of $measured ps where $slew ps was set"
        }
      }
    }
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        lappend margin(setup,$edge,$name) [expr {$period($name) - [get_property $port slack_max_$edge]}]
        lappend margin(hold,$edge,$name) [expr {-[get_property $port slack_min_$edge]}]
      }
    }
  }
}

# the model's own values, to check the measurement against
unset_timing_derate
set_input_transition 0 [all_inputs]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set model(setup,$edge,$name) [expr {$period($name) - [get_property $port slack_max_$edge]}]
    set model(hold,$edge,$name) [expr {-[get_property $port slack_min_$edge]}]
  }
}

# Arrivals at the outputs over the clock's slew, without derates as in the model. Every view carries
# two arcs for each output, one from the early arrival and one from the late. A timer takes the later of
# parallel arcs for setup and the earlier for hold, so each check reads the arrival it needs at every
# corner. With the late arc alone, hold read the lanes into the east strip 8 ps better than flat timing
# at FF (the late arrival sees the upper end of every pin's capacitance range), and with the early arc
# alone setup read them better at FF.
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach path_side {min max} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay $path_side -${edge}_to $outputs \
        -group_path_count [llength $outputs] -endpoint_path_count 1]
      foreach end $ends {
        set output [get_full_name [$end pin]]
        set arrival($clock_slew,$path_side,$edge,$output) [sta::time_sta_ui [[$end path] arrival]]
      }
    }
  }
}

# Some of the top's output buffers drive up to 19 fF of wire to their ports, so the parent's load sits
# behind the wire's resistance. The model adds the load at the driver instead, which read wfill_ready
# 5.9 ps better at SS than its netlist, so the top's arcs and output slews are measured at each load of
# the model's tables, added to the pin's own capacitance. The parasitics are read again at each load,
# because the timer reduces every net with the loads it knows when the SPEF is read.
if {$block eq "sge_top"} {
  set output_loads {}
  set pattern {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);}
  foreach {-> axis} [regexp -all -inline $pattern $text] {
    foreach output_load [split $axis ,] {
      lappend output_loads [expr {double([string trim $output_load])}]
    }
  }
  if {[llength $output_loads] == 0} {
    utl::error FLW 40 "no load table in $path"
  }
  set_input_transition 0 $clock_ports
  foreach output_load [lsort -real -unique $output_loads] {
    set_load $output_load $outputs
    read_spef $views/$design.spef
    foreach side {min max} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -path_delay $side -${edge}_to $outputs \
          -group_path_count [llength $outputs] -endpoint_path_count 1]
        foreach end $ends {
          set output [get_full_name [$end pin]]
          set loaded_arrival($output_load,$side,$edge,$output) [sta::time_sta_ui [[$end path] arrival]]
        }
      }
      foreach port $outputs {
        foreach edge {rise fall} {
          set loaded_slew($output_load,$side,$edge,[get_full_name $port]) [get_property $port slew_${side}_$edge]
        }
      }
    }
  }
}

# slew tables
set templates [format {  lu_table_template(check_slews) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("%1$s");
    index_2("%2$s");
  }
  lu_table_template(clock_slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
  }
} [join $data_slews ,] [join $clock_slews ,]]
if {![regsub {\n(\s*cell \()} $text "\n$templates\\1" text]} {
  utl::error FLW 16 "no cell in $path"
}
# The text is tabulated twice, with the late arrivals and with the early ones, and the early pass's
# clock-to-output groups then join the late pass's.
foreach side {max min} {
  set loaded 0
  set checks 0
  set arcs 0
  set pin ""
  set direction ""
  set type ""
  set table ""
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin] || [regexp {^\s*timing\(\) \{$} $line]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
    } elseif {$direction eq "input" && [regexp {^(\s*)capacitance : ([-0-9.]+);$} $line -> indent value]
        && $value != 0} {
      if {![info exists load(max,$pin)] || abs($value - $load(max,$pin)) > 0.001} {
        utl::error FLW 17 "$pin: the model's load of $value fF was not measured again"
      }
      foreach edge {rise fall} {
        append line [format "\n%s%s_capacitance : %.4f;\n%s%s_capacitance_range (%.4f, %.4f);" $indent $edge \
          $load(max,$pin) $indent $edge $load(min,$pin) $load(max,$pin)]
      }
      incr loaded
    } elseif {$direction eq "output" && [regexp {^\s*capacitance : ([-0-9.]+);$} $line -> pin_load]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\((\w+)\) \{$} $line -> indent edge template]} {
      if {$type ni {setup_rising hold_rising} || $template ne "scalar"} {
        utl::error FLW 18 "$pin: $type check with a $template table in $path"
      }
      set check [string map {_rising ""} $type]
      set table check
      set line "$indent${edge}_constraint(check_slews) \{"
    } elseif {[regexp {^(\s*)cell_(rise|fall)\((\w+)\) \{$} $line -> indent edge template]
        && $type ni {min_clock_tree_path max_clock_tree_path}} {
      if {$type ne "rising_edge" || $template eq "scalar"} {
        utl::error FLW 19 "$pin: $type arc with a $template table in $path"
      }
      set table arc
      set line "${indent}cell_$edge\(clock_slew_load) \{"
    } elseif {$block eq "sge_top" && [regexp {^\s*(rise|fall)_transition\(\w+\) \{$} $line -> edge]} {
      set table slew
    } elseif {$table eq "check" && [regexp {^(\s*)values\("([^",]+)"\);$} $line -> indent value]} {
      set key $check,$edge,$pin
      if {![info exists margin($key)] || abs($value - $model($key)) > 0.01} {
        utl::error FLW 20 "$pin: the model's $check at $edge ($value ps) was not measured again"
      }
      set rows {}
      for {set row 0} {$row < [llength $data_slews]} {incr row} {
        set values {}
        for {set column 0} {$column < [llength $clock_slews]} {incr column} {
          lappend values [format %.5f [lindex $margin($key) [expr {$column * [llength $data_slews] + $row}]]]
        }
        lappend rows "\"[join $values ,]\""
      }
      set line "${indent}values([join $rows {, }]);"
      set table ""
      incr checks
    } elseif {$table in {arc slew} && [regexp {^(\s*)index_1\("([^"]+)"\);$} $line -> indent loads]} {
      # the top's tables are indexed by the pin's capacitance with each load added
      if {$block eq "sge_top"} {
        set output_loads [lmap output_load [split $loads ,] {expr {double([string trim $output_load])}}]
        set loads [join [lmap output_load $output_loads {format %.5f [expr {$pin_load + $output_load}]}] ,]
      }
      if {$table eq "arc"} {
        set line "${indent}index_1(\"[join $clock_slews ,]\");\n${indent}index_2(\"$loads\");"
      } else {
        set line "${indent}index_1(\"$loads\");"
      }
    } elseif {$table eq "arc" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
      set key $edge,$pin
      set rows {}
      foreach clock_slew $clock_slews {
        if {![info exists arrival($clock_slew,min,$key)] || ![info exists arrival($clock_slew,max,$key)]} {
          utl::error FLW 21 "no arrival at $pin ($edge) for $path"
        }
        if {$arrival($clock_slew,min,$key) > $arrival($clock_slew,max,$key)} {
          utl::error FLW 22 "$pin: early $edge arrival is later than the late one"
        }
        if {$block eq "sge_top"} {
          set shift [expr {$arrival($clock_slew,$side,$key) - $arrival(0,$side,$key)}]
          set row {}
          foreach output_load $output_loads {
            if {![info exists loaded_arrival($output_load,$side,$key)]} {
              utl::error FLW 41 "no arrival at $pin ($edge) under $output_load fF for $path"
            }
            lappend row [format %.5f [expr {$loaded_arrival($output_load,$side,$key) + $shift}]]
          }
        } else {
          set shift [expr {$arrival($clock_slew,$side,$key) - $arrival(0,max,$key)}]
          set row [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
        }
        lappend rows "\"[join $row ,]\""
      }
      set line "${indent}values([join $rows {, }]);"
      set table ""
      incr arcs
    } elseif {$table eq "slew" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
      set slews [lmap output_load $output_loads {format %.5f $loaded_slew($output_load,$side,$edge,$pin)}]
      set line "${indent}values(\"[join $slews ,]\");"
      set table ""
    } elseif {$table ne ""} {
      utl::error FLW 23 "$pin: unparsed line in a $table table of $path: [string trim $line]"
    }
    lappend lines $line
  }
  if {$loaded == 0 || $checks == 0 || $arcs == 0} {
    utl::error FLW 24 "$path: $loaded input loads, $checks checks and $arcs clock-to-output arcs tabulated"
  }
  set tabulated($side) $lines
}

# Each clock-to-output group of the late pass is followed by the same group of the early pass. The two
# are told apart by their sdf_cond, without which the timer would keep only one of them.
set late $tabulated(max)
set early $tabulated(min)
if {[llength $late] != [llength $early]} {
  utl::error FLW 42 "the early and late tabulations of $path differ in length"
}
set lines {}
set depth 0
set start -1
set doubled 0
for {set index 0} {$index < [llength $late]} {incr index} {
  set line [lindex $late $index]
  if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set start $index
    set start_depth $depth
    set rising 0
  }
  if {$start >= 0 && [regexp {^\s*timing_type : rising_edge;$} $line]} {
    set rising 1
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$start >= 0 && $index > $start && $depth == $start_depth} {
    if {$rising} {
      lappend lines [lindex $late $start] "$indent  sdf_cond : \"late\";" {*}[lrange $late [expr {$start + 1}] $index]
      lappend lines [lindex $early $start] "$indent  sdf_cond : \"early\";" {*}[lrange $early [expr {$start + 1}] $index]
      incr doubled
    } else {
      lappend lines {*}[lrange $late $start $index]
    }
    set start -1
    continue
  }
  if {$start < 0} {
    lappend lines $line
  }
}
if {$depth != 0 || $start >= 0 || $doubled != $arcs / 2} {
  utl::error FLW 43 "$path: $doubled clock-to-output groups doubled of $arcs arcs, braces left open at depth $depth"
}
set text [join $lines "\n"]
utl::info FLW 25 "$loaded input loads, $checks checks and $arcs clock-to-output arcs tabulated in $path, each arc early and late"

set file [open $path w]
puts -nonewline $file $text
close $file
utl::info FLW 15 "$limited input pins limited to 320 ps in $path"

if {$corner eq "slow"} {
  file copy -force $build/$block/final.v $views/$design.v
  # the copy keeps the source's date, which make would read as out of date
  file mtime $views/$design.v [clock seconds]
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
