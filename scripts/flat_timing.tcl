source flow/lib/platform.tcl
suppress_msg 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the routed parasitics, from the ECO where the block has one
proc routed_spef {block} {
  global build
  set stage [expr {[file exists flow/$block/eco.tcl] ? "eco" : "route"}]
  return $build/$block/$stage.spef
}

set mode $::env(MODE)
set corner $::env(CORNER)
set build [setting BUILD build]
set top_netlist [setting TOP_NETLIST $build/sge_top/final.v]
set tile_netlist [setting TILE_NETLIST $build/sge_tile/final.v]
set top_spef [setting TOP_SPEF [routed_spef sge_top]]
set tile_spef [setting TILE_SPEF [routed_spef sge_tile]]
set out [setting OUT $build/flat_timing]
file mkdir $out

# Each corner is timed for the check that binds there (setup at slow, hold at fast) and, in runs of
# their own, for the other check as well (CHECK), since the specification signs off hold at slow too and
# the hand-off check compares the tile's views with flat timing at both checks of both corners.
switch $corner {
  slow { set check [setting CHECK setup] }
  fast { set check [setting CHECK hold] }
  default { error "corner $corner: slow or fast" }
}
switch $check {
  setup { set side max }
  hold { set side min }
  default { error "check $check: setup or hold" }
}
set run [setting RUN ${mode}_$corner]

set report $out/$run.rpt
set figures $out/$run.figures
file delete $report $figures

proc note {args} {
  set file [open $::report a]
  puts $file [join $args]
  close $file
}

proc figure {name value} {
  set file [open $::figures a]
  puts $file "$name $value"
  close $file
}

proc step {name} {
  puts "flat timing: $name at [expr {[clock seconds] - $::started}] s"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# libraries of both levels, one corner
set started [clock seconds]
set all_vts {}
foreach block {sge_tile sge_top} {
  source flow/$block/setup.tcl
  lappend all_vts {*}$vts
}
set sdc [set sdc_$mode]

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, because the condition
# on its falling-only arc disables the default arc. The condition is dropped in a copy of the
# sequential libraries, as sign-off does, so that shift mode clocks the gated flops.
file mkdir $out/liberty
foreach lib [concat [liberty_files $corner [lsort -unique $all_vts]] $fakeram] {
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

# netlists, with the tile as a module of the top
foreach file [list $tile_netlist $top_netlist $top_spef $tile_spef $sdc] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes sge_top
if {![sta::network_is_linked]} {
  error "sge_top did not link"
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sge_tile" *] {get_full_name $cell}]]
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "$tile is linked to a timing view, not to the netlist of sge_tile"
  }
}
if {[llength $tiles] != 12} {
  error "expected 12 tiles, found [llength $tiles]"
}
figure tiles [llength $tiles]
figure leaf_cells [sta::network_leaf_instance_count]

# parasitics
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

step parasitics
read_parasitics

# constraints
step constraints
# The SDC measures its port budgets from the mean arrival at the registers. At the block level the
# tiles are macros and only the top's own flops count, so the tiles' flops are hidden from that
# measurement while the SDC is read, to keep the budgets where the top was built against them.
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set found {}
  foreach object [sta::all_registers_flat {*}$args] {
    if {![string match u_tile_* [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}
set ::clock_tree_built 1
read_sdc $sdc
rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps each net's reduced model from the arrivals the SDC asked for, and a set_load in the
# SDC reaches it only when the parasitics are read again.
read_parasitics

# Every driver with a net must be annotated in full. The outputs of the clock tree's dummy loads
# have no net, and inputs that nothing reads have no load, so both are left out of the count.
set annotation_report $out/$run.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set lines [split [read [set file [open $annotation_report]]] "\n"]
close $file
set section ""
set unannotated 0
set partial -1
set dangling 0
set unread 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength [get_ports -quiet $name]] == 1} {
      # an input port that nothing reads has no net in the parasitics
      set net [get_nets -quiet $name]
      if {[get_property [get_ports $name] direction] eq "input" && ($net eq ""
          || ([llength [get_pins -quiet -of_objects $net]] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1))} {
        incr unread
      } else {
        incr unannotated
      }
    } elseif {[llength $pin] != 1} {
      error "unannotated driver $name is no single pin or port"
    } elseif {[$pin net] eq "NULL"} {
      incr dangling
    } else {
      incr unannotated
    }
  } elseif {$line ne "" && $section eq ""} {
    error "$annotation_report: unparsed line '$line'"
  }
}
if {$partial < 0} {
  error "$annotation_report: no count of partially annotated drivers"
}
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial

# The SDC must carry the 5 % derates itself, because setting them here as well would hide an SDC
# that lost them.
set text [read [set file [open $sdc]]]
close $file
foreach derate {{-early -cell_delay 0.95} {-late -cell_delay 1.05} {-early -net_delay 0.95} {-late -net_delay 1.05}} {
  if {![regexp "\nset_timing_derate $derate\n" $text]} {
    error "$sdc sets no set_timing_derate $derate"
  }
}

note "flat timing of sge_top, $mode mode, $corner corner, $check"
note "netlists: $top_netlist $tile_netlist"
note "parasitics: $top_spef, and $tile_spef on [join $tiles {, }]"
note "sdc: $sdc"
note "drivers without parasitics: $unannotated, partially annotated: $partial, without a net: $dangling, unread inputs: $unread"
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $reference ,] clock pin
  note "port budgets of $clock count from $pin"
}
note ""

# overall
step timing
set worst [ps [sta::worst_slack_cmd $side]]
set tns [format %.1f [sta::total_negative_slack -$side]]
figure check $check
figure worst_slack $worst
figure tns $tns
note "worst $check slack $worst ps, total negative slack $tns ps"
note ""
report_tns -$side -digits 1 >> $report
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
  -fields {hierarchical_pins slew cap fanout} -digits 1 >> $report

# Slew limits on the flat design: the kit's limits hold at every cell pin, and here they reach the
# first cells inside the tiles, whose timing views see no slew from the top.
step slew
set slew_report $out/$run.slew.rpt
report_check_types -max_slew -violators > $slew_report
set slew_violations 0
set worst_slew_pin none
set text [read [set file [open $slew_report]]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
    if {$slew_violations == 0} {
      set worst_slew_pin $pin
    }
    incr slew_violations
  } elseif {[string match *VIOLATED* $line]} {
    error "$slew_report: unparsed line '$line'"
  }
}
figure slew_violations $slew_violations
figure worst_slew_pin $worst_slew_pin
note "pins over their slew limit: $slew_violations, worst at $worst_slew_pin ($slew_report)"

# registers by level
set top_registers {}
foreach tile $tiles {
  set registers($tile) {}
}
foreach register [all_registers] {
  set name [get_full_name $register]
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    lappend registers($tile) $register
  } else {
    lappend top_registers $register
  }
}
set tile_registers [concat {*}[lmap tile $tiles {set registers($tile)}]]
set tile_inputs [get_pins -filter "direction == input" [lmap tile $tiles {string cat $tile /*}]]
set tile_outputs [get_pins -filter "direction == output" [lmap tile $tiles {string cat $tile /*}]]
note ""
note "registers: [llength $top_registers] in the top, [llength $tile_registers] in the tiles"

# report_path_ends keeps the format of the last report_checks
proc report_ends {ends} {
  sta::redirect_file_append_begin $::report
  sta::report_path_ends $ends
  sta::redirect_file_end
}

# the ten worst paths of a kind, one for each endpoint, across all path groups
proc report_kind {kind title optional args} {
  global side
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$args]
  set ends [lrange $ends 0 9]
  note ""
  note "== $title: [llength $ends] worst paths"
  if {[llength $ends] == 0} {
    if {!$optional} {
      error "no path $title"
    }
    figure $kind none
    return
  }
  foreach end $ends {
    note [format "  %8s ps  %s -> %s" [ps [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
  report_ends $ends
  figure $kind [ps [[lindex $ends 0] slack]]
}

report_kind top_to_tile "from top registers to tile registers" 0 \
  -from $top_registers -through $tile_inputs -to $tile_registers
report_kind tile_to_top "from tile registers to top registers" 0 \
  -from $tile_registers -through $tile_outputs -to $top_registers
report_kind tile_to_tile "from tile registers through the top to tile registers" 1 \
  -from $tile_registers -through $tile_outputs -through $tile_inputs -to $tile_registers

# inside each tile
step "inside the tiles"
note ""
note "== inside each tile: worst path"
set inside {}
foreach tile $tiles {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -from $registers($tile) -to $registers($tile)]
  set found ""
  foreach end $ends {
    # the path's pins run from the endpoint back to the clock source
    set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
    set data [lrange $pins 0 [lsearch -exact $pins [get_full_name [[[$end path] start_path] pin]]]]
    if {[llength $data] > 0 && [lsearch -not -glob $data $tile/*] < 0} {
      set found $end
      break
    }
  }
  if {$found eq ""} {
    error "no path inside $tile"
  }
  note [format "  %-10s %8s ps  %s -> %s" $tile [ps [$found slack]] \
    [get_full_name [[[$found path] start_path] pin]] [get_full_name [$found pin]]]
  lappend inside [list [$found slack] $tile [[[$found path] start_path] pin] [$found pin]]
}

# each search frees the path ends of the one before, so the worst is found again
lassign [lindex [lsort -real -index 0 $inside] 0] slack tile from to
note ""
note "== worst path inside a tile ($tile)"
report_ends [find_timing_paths -path_delay $side -from [$from instance] -to $to]
figure inside_tile [ps $slack]
figure inside_tile_instance $tile

figure seconds [expr {[clock seconds] - $started}]
note ""
note "done in [expr {[clock seconds] - $started}] s"
