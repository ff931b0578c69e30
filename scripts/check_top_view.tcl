source flow/lib/platform.tcl
suppress_msg 1212

set analysis $::env(ANALYSIS)
set corner $::env(CORNER)
set build $::env(BUILD)
set handoff $::env(HANDOFF)
set out $::env(OUT)
set lib_dir $build/lib

set check $::env(CHECK)
if {$corner ni {slow fast}} {
  error "corner $corner: slow or fast"
}
switch $check {
  setup { set side max }
  hold { set side min }
  default { error "check $check: setup or hold" }
}
if {$analysis ni {reference view}} {
  error "analysis $analysis: reference or view"
}
set run ${analysis}_${corner}_$check
set slacks $out/$run.slacks
set report $out/$run.rpt
file delete $slacks $report
set started [clock seconds]

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc readable {args} {
  foreach file $args {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
}

source flow/sge_top/setup.tcl
set netlist $handoff/sge_top/sge_top.v
readable $netlist $sdc_func

# the project's clock periods
set text [read [set file [open $sdc_func]]]
close $file
foreach clock {core_clk pclk} {
  if {![regexp "\ncreate_clock -name $clock -period (\[0-9.\]+) \\\[get_ports $clock\\\]\n" $text -> period($clock)]} {
    error "$sdc_func creates no clock $clock on its port"
  }
}

if {$analysis eq "reference"} {
  # The sequential libraries lose their ICG condition as in flat timing and sign-off, and the tiles are
  # read as their liberty views.
  file mkdir $out/liberty
  foreach lib [concat [liberty_files $corner $vts] $macro_libs($corner)] {
    readable $lib
    if {[string match *_SEQ_* [file tail $lib]]} {
      set text [read [set file [open $lib]]]
      close $file
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        error "$lib: no ICG arc to mend"
      }
      set lib $out/liberty/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }

  # netlist and parasitics
  set spef $handoff/sge_top/sge_top.spef
  readable $spef
  read_verilog $netlist
  link_design -no_black_boxes sge_top
  if {![sta::network_is_linked]} {
    error "sge_top did not link"
  }
  foreach {reference count} {sge_tile 12 fakeram_256x64 8} {
    set macros [get_cells -filter "ref_name == $reference" *]
    if {[llength $macros] != $count} {
      error "expected $count $reference, found [llength $macros]"
    }
    foreach macro $macros {
      if {[get_property $macro is_hierarchical]} {
        error "[get_full_name $macro] is linked to a netlist, not to a liberty view"
      }
    }
  }
} else {
  # only the driver cell's library beside the view
  set lib $handoff/sge_top/sge_top_$corner.lib
  set driver_lib [lsearch -inline [liberty_files $corner L] *_INVBUF_*]
  readable $driver_lib $lib
  read_liberty $driver_lib
  read_liberty $lib

  # wrapper with the netlist's ports
  set text [read [set file [open $netlist]]]
  close $file
  if {[regexp -all -line {^module } $text] != 1 || ![regexp -line {^module sge_top } $text]} {
    error "$netlist holds other modules than sge_top"
  }
  set names {}
  set declarations {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$} $text] {
    if {$direction eq "inout"} {
      error "$netlist: inout port $name"
    }
    lappend names $name
    lappend declarations "  [join [concat $direction [string trim $range] $name]];"
  }
  if {[llength $names] == 0} {
    error "$netlist: no ports"
  }
  set wrapper $out/sge_top_view_$corner.v
  set file [open $wrapper w]
  puts $file "module sge_top_view ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  sge_top u_sge_top ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $wrapper
  link_design -no_black_boxes sge_top_view
  if {![sta::network_is_linked]} {
    error "sge_top_view did not link"
  }
  set instance [get_cells u_sge_top]
  if {[get_property $instance is_hierarchical] || [get_name [get_property [get_lib_cells -of_objects $instance] library]] ne "sge_top_$corner"} {
    error "u_sge_top is not the cell sge_top of $lib"
  }

  # pins of the view that the netlist does not have may carry no timing
  foreach pin [get_pins u_sge_top/*] {
    if {[$pin net] eq "NULL"} {
      if {[llength [get_timing_edges -from $pin]] || [llength [get_timing_edges -to $pin]]} {
        error "[get_full_name $pin] of the view has timing arcs but no port in $netlist"
      }
      puts "view pin [get_full_name $pin] has no port in the netlist"
    }
  }
}

# neutral constraints
foreach clock {core_clk pclk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$analysis eq "reference"} {
  # the SDC's own margin on the memories, which have a typical view only
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ports by clock, as the SDC groups them
set port_clocks {
  core_clk {act_valid act_data[*] wfill_valid wfill_data[*] core_rst_n
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    act_ready wfill_ready psum_valid psum_data[*] fault_flag[*] irq
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  pclk {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[8]
    prdata[*] pready pslverr scan_out[8]}
}
# Inputs arrive 300 ps after their clock's edge and outputs are due at it. The delay keeps hold positive
# at FF, where the inputs need up to 230 ps, and leaves setup positive at both corners. Hold at SS takes
# 500 ps, since the inputs need more there.
set input_delay [expr {$corner eq "slow" && $check eq "hold" ? 500 : 300}]
set output_delay 0
foreach {clock patterns} $port_clocks {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay $input_delay -clock $clock $inputs
  set_output_delay $output_delay -clock $clock $outputs
  foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    if {[info exists port_clock($name)]} {
      error "$name is in the groups of $port_clock($name) and $clock"
    }
    set port_clock($name) $clock
  }
}
# the resets are asynchronous to the clocks and have no hold relation, as in the SDC
set resets {core_rst_n presetn}
set_false_path -hold -from [get_ports $resets]

if {$analysis eq "reference"} {
  # the timer keeps each net's reduced model from the loads and drivers known when it is read
  read_spef $spef
}

# every port bit with a clock, or held by the mode
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {core_clk pclk}} {
    lappend ports [list $name $direction clock]
  } elseif {$name eq "scan_en"} {
    lappend ports [list $name $direction case]
  } elseif {![info exists port_clock($name)]} {
    error "$name has no clock in the check's constraints"
  } else {
    lappend ports [list $name $direction $port_clock($name)]
  }
}

# The view's tied outputs have no arc, so the timer calls them unconstrained endpoints there. Each port
# without a path is matched against the reference's instead.
if {$analysis eq "reference"} {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
} else {
  check_setup -verbose -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
}

# worst path through each port
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
set file [open $slacks w]
set timed 0
foreach entry [lsort -index 0 -dictionary $ports] {
  lassign $entry name direction clock
  if {$clock in {clock case}} {
    puts $file "$name $direction $clock - - - -"
    continue
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths -path_delay $side $through [get_ports $name] -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    if {$check eq "hold" && $name in $resets} {
      puts $file "$name $direction $clock false - - -"
      continue
    }
    # in the reference a port without a path may reach no register, only ties or nothing
    if {$analysis eq "reference"} {
      set port [get_ports $name]
      if {$direction eq "input"} {
        set found [get_fanout -from $port -endpoints_only -flat]
      } else {
        set found [get_fanin -to $port -startpoints_only -flat]
      }
      set found [lsearch -all -inline -not -exact [lmap pin $found {get_full_name $pin}] $name]
      if {[llength $found]} {
        error "$name is unconstrained: no $check path, but it connects to [lindex $found 0]"
      }
    }
    puts $file "$name $direction $clock none - - -"
    continue
  }
  set end [lindex $ends 0]
  set other [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
  puts $file "$name $direction $clock [ps [$end slack]] [get_name [get_property $end startpoint_clock]]\
 [get_name [get_property $end endpoint_clock]] [get_full_name $other]"
  incr timed
}
close $file
puts "$run: [llength $ports] ports, $timed timed, [expr {[clock seconds] - $started}] s"
