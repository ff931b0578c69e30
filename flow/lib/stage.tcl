source flow/lib/platform.tcl
set block $::env(BLOCK)
set build $::env(BUILD)
source flow/$block/setup.tcl
# the thread count pinned for the level (Makefile)
set_thread_count [expr {$block eq "sge_tile" ? $::env(TILE_THREADS) : $::env(TOP_THREADS)}]
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70

# the detailed router's thread count, where the Makefile gives one (ROUTE_THREADS)
proc set_route_threads {} {
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
}

proc read_libraries {} {
  global vts macro_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [liberty_files $corner $vts] $macro_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# any warning while reading an SDC, such as a name that matches nothing, stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    utl::error FLW 1 "$sdc: $warning"
  }
}

proc set_parasitics {} {
  global platform_dir max_layer clock_rc_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer [expr {[info exists clock_rc_layer] ? $clock_rc_layer : $max_layer}]
}

proc open_stage {stage} {
  global build block sdc_func
  read_libraries
  read_db $build/$block/$stage.odb
  read_constraints $sdc_func
  set_parasitics
}

proc save_stage {stage} {
  global build block
  global_connect
  write_db $build/$block/$stage.odb
}

proc report_stage {stage} {
  global build block
  set reports $build/$block/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/$stage.hold.rpt
  foreach corner {slow fast} {
    utl::report "$stage $corner: worst setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, tns [format %.1f [sta::total_negative_slack -corner $corner -max]] ps, worst hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
  }
  report_design_area
  report_vt_share
  report_cell_usage -verbose -file $reports/$stage.cells.rpt
}

proc report_vt_share {} {
  set count(L) 0
  set count(R) 0
  set count(SL) 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr count($vt)
    }
  }
  set total [expr {$count(L) + $count(R) + $count(SL)}]
  utl::report "cells by Vt: LVT $count(L), RVT $count(R), SLVT $count(SL) ([format %.1f [expr {100.0 * $count(SL) / $total}]] %)"
}
