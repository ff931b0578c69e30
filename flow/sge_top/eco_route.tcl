source flow/lib/stage.tcl
set ::clock_tree_built 1
set pass $::env(PASS)
set stage [dict get {clock eco_clock skew eco_skew slew eco} $pass]
open_stage eco_edited_$pass
set db_block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set reports $build/$block/reports

# CUGR's incremental pass crashed after an edit (in CUGR::updateDbCongestion), so the edited design
# gets a fresh global route in a session of its own, and the detailed router keeps the wires of the
# nets that the edits left alone.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
pin_access
global_route -use_cugr -congestion_report_file $reports/${stage}.congestion.rpt

# The slew pass (eco.tcl) lists nets whose guide is to be the box around their pins, on every
# routing layer and M1 for the pins, in place of the global router's.
set box_file $reports/eco_edited_$pass.boxes
if {[file exists $box_file]} {
  set boxes [dict create]
  set file [open $box_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    # net names keep their escapes, as the guides write them
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x0 y0 x1 y1]} {
      utl::error FLW 60 "$box_file: '$line' is not a net and a box"
    }
    dict set boxes $name "$x0 $y0 $x1 $y1"
  }
  close $file
  set guides $reports/$stage.guide
  write_guides $guides
  set file [open $guides]
  set lines [split [read $file] "\n"]
  close $file
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel]} {
      lappend layers [$layer getName]
    }
  }
  set out [open $guides.boxed w]
  set replaced 0
  set skip 0
  set previous ""
  foreach line $lines {
    if {$skip} {
      if {$line eq ")"} { set skip 0 }
      continue
    }
    if {$line eq "(" && [dict exists $boxes $previous]} {
      puts $out "("
      foreach layer $layers {
        puts $out "[dict get $boxes $previous] $layer"
      }
      puts $out ")"
      set skip 1
      incr replaced
    } elseif {$line ne ""} {
      puts $out $line
    }
    set previous $line
  }
  close $out
  if {$replaced != [dict size $boxes]} {
    utl::error FLW 61 "$replaced of the [dict size $boxes] nets of $box_file found in the global router's guides"
  }
  read_guides $guides.boxed
  utl::info FLW 62 "guides of $replaced nets replaced by the box around their pins on [join $layers {, }]"
}

# A pin can lose its access point to an edit beside it (DRT-1231). Its net is then listed, and the
# next session routes that net again from scratch (the make recipe runs up to four sessions a pass).
set unreachable $reports/$stage.no_access
if {[file exists $unreachable]} {
  set file [open $unreachable]
  set nets [split [string trim [read $file]] "\n"]
  close $file
  foreach name $nets {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 28 "$unreachable names $name, which is not a net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 29 "[llength $nets] nets with a pin that had no access point routed again"
}

set_route_threads
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
    error $message
  }
  set inst [$db_block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $inst_name/$pin_name, which has no access point"
  }
  set file [open $unreachable a]
  puts $file [[$iterm getNet] getName]
  close $file
  puts "no access point on $inst_name/$pin_name: its net is listed in $unreachable"
  exit 3
}
check_antennas -report_file $reports/$stage.antenna.rpt
save_stage $stage

# extraction drops the router's patches, so it follows the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$block/$stage.spef
read_spef $build/$block/$stage.spef
report_stage $stage

# After the slew pass no pin may be left over the limit of 320 ps at SS.
if {$pass eq "slew"} {
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 63 "largest input slew after the slew pass [format %.1f $worst] ps ($worst_pin)"
  if {$worst > 320} {
    utl::error FLW 64 "$worst_pin: [format %.1f $worst] ps of slew after the slew pass, over the limit of 320 ps"
  }
}
