source flow/lib/platform.tcl
suppress_msg 1212

set task $::env(TASK)
set handoff $::env(HANDOFF)
set out $::env(OUT)

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc figure {name value} {
  set file [open $::figures a]
  puts $file "$name $value"
  close $file
}

# one liberty view, with the bit-level pins of its one cell
if {$task eq "liberty"} {
  set level $::env(LEVEL)
  set library ${level}_$::env(CORNER)
  set lib $handoff/$level/$library.lib
  if {![file readable $lib]} {
    error "missing $lib"
  }
  read_liberty $lib
  set cells [get_lib_cells -quiet $library/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
    error "$lib: expected the one cell $level in library $library, found [llength $cells] cells"
  }
  set file [open $out/liberty_pins/$library.pins w]
  set count 0
  foreach pin [get_lib_pins $library/$level/*] {
    if {![$pin is_bus]} {
      puts $file "[get_name $pin] [get_property $pin direction]"
      incr count
    }
  }
  close $file
  puts "liberty $lib: library $library, 1 cell ($level), $count pins"
  exit
}

# the top from its own netlist, with the tile read as its liberty view
# each corner at the check that binds there unless CHECK names the other, as in flat timing
set corner $::env(CORNER)
switch $corner {
  slow { set check setup }
  fast { set check hold }
  default { error "corner $corner: slow or fast" }
}
if {[info exists ::env(CHECK)] && $::env(CHECK) ne ""} {
  set check $::env(CHECK)
}
switch $check {
  setup { set side max }
  hold { set side min }
  default { error "check $check: setup or hold" }
}
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : $corner}]
set figures $out/view_$run.figures
set report $out/view_$run.rpt
file delete $figures $report
set started [clock seconds]

# The same sequential libraries as flat timing, with the ICG condition dropped, so that both analyses
# time the top's own cells from identical models.
set all_vts {}
foreach block {sge_tile sge_top} {
  source flow/$block/setup.tcl
  lappend all_vts {*}$vts
}
set lib_dir $out/liberty
file mkdir $lib_dir
foreach lib [concat [liberty_files $corner [lsort -unique $all_vts]] $fakeram] {
  set name [file tail $lib]
  if {![file exists $lib] && [file exists $platform_dir/lib/NLDM/$name.gz]} {
    exec gunzip -c $platform_dir/lib/NLDM/$name.gz > $lib
  }
  if {[string match *_SEQ_* $name]} {
    set text [read [set file [open $lib]]]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "$lib: no ICG arc to mend"
    }
    set lib $lib_dir/$name
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}
read_liberty $handoff/sge_tile/sge_tile_$corner.lib

# netlist and parasitics
set netlist $handoff/sge_top/sge_top.v
set spef $handoff/sge_top/sge_top.spef
set sdc $handoff/sge_top/sge_top.func.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
read_verilog $netlist
link_design -no_black_boxes sge_top
if {![sta::network_is_linked]} {
  error "sge_top did not link"
}
set tiles [get_cells -filter "ref_name == sge_tile" *]
if {[llength $tiles] != 12} {
  error "expected 12 tiles, found [llength $tiles]"
}
foreach tile $tiles {
  if {[get_property $tile is_hierarchical]} {
    error "[get_full_name $tile] is linked to a netlist, not to the tile's liberty view"
  }
}
read_spef $spef

# constraints
# The SDC measures its port budgets from the mean arrival at the registers. The timer counts the
# tiles' timing models among them, where the flow's sessions leave macros out, so the tiles are hidden
# from that measurement while the SDC is read.
set tile_names [lmap tile $tiles {get_full_name $tile}]
rename sta::all_registers sta::all_registers_with_tiles
proc sta::all_registers {args} {
  set found {}
  foreach object [sta::all_registers_with_tiles {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::tile_names} {
      lappend found $object
    }
  }
  return $found
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $reference ,] clock pin
  figure budget_$clock $pin
}

# overall
set worst [ps [sta::worst_slack_cmd $side]]
figure check $check
figure worst_slack $worst
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report

# across the tiles' pins, by the kinds that flat timing reports
set top_registers [sta::all_registers]
set tile_clocks [get_pins [lmap name $tile_names {string cat $name /core_clk}]]
set tile_inputs [get_pins -filter "direction == input" [lmap name $tile_names {string cat $name /*}]]
set tile_outputs [get_pins -filter "direction == output" [lmap name $tile_names {string cat $name /*}]]

proc kind {name args} {
  global side
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    figure $name none
    return
  }
  set end [lindex $ends 0]
  figure $name [ps [$end slack]]
  figure ${name}_path "[get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]"
  sta::redirect_file_append_begin $::report
  sta::report_path_ends $ends
  sta::redirect_file_end
}

kind top_to_tile -from $top_registers -to $tile_inputs
kind tile_to_top -from $tile_clocks -through $tile_outputs -to $top_registers
kind tile_to_tile -from $tile_clocks -through $tile_outputs -to $tile_inputs
figure seconds [expr {[clock seconds] - $started}]
