source flow/lib/stage.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# one corner in the session, as the views and sign-off read it
define_corners $corner
foreach lib [concat [liberty_files $corner $vts] $macro_libs([expr {$corner eq "fast" ? "fast" : "slow"}])] {
  read_liberty -corner $corner $lib
}
read_db $build/$block/$stage.odb
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
set_parasitics
set spef $build/$block/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# clock tree
set latencies {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  # no edge reaches the registers behind a clock gate whose test enable is held at 1
  if {[catch {expr {abs($late) + abs($early) < 1e6}} reached] || !$reached} {
    continue
  }
  lappend latencies [list [expr {($late + $early) / 2}] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
set mean [expr {[tcl::mathop::+ {*}[lmap latency $latencies {lindex $latency 0}]] / [llength $latencies]}]

set slews {}
set nets [list [get_nets core_clk]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [get_property [get_lib_cells -of_objects $cell] name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
  }
  set nets $next
}
set slews [lsort -real -decreasing -index 0 $slews]

set report $build/$block/reports/$stage.$corner.$mode.clock.rpt
set file [open $report w]
puts $file "registers [llength $latencies], latency (mid of early and late) min [format %.1f [lindex $latencies 0 0]] ([lindex $latencies 0 1]), mean [format %.1f $mean], max [format %.1f [lindex $latencies end 0]] ([lindex $latencies end 1]) ps"
puts $file "clock tree pins [llength $slews], slowest slews:"
foreach slew [lrange $slews 0 19] {
  puts $file [format "  %6.1f ps  %s" {*}$slew]
}
close $file
utl::report "$stage $corner $mode: latency min [format %.1f [lindex $latencies 0 0]] mean [format %.1f $mean] max [format %.1f [lindex $latencies end 0]] ps, largest clock pin slew [format %.1f [lindex $slews 0 0]] ps ([lindex $slews 0 1])"
utl::report "$stage $corner $mode: worst setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
report_clock_skew
