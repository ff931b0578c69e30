source flow/lib/stage.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)

# one corner in the session, as sign-off reads it
define_corners $corner
foreach lib [concat [liberty_files $corner $vts] $macro_libs([expr {$corner eq "fast" ? "fast" : "slow"}])] {
  read_liberty -corner $corner $lib
}
read_db $build/$block/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_parasitics
set spef $build/$block/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# top registers of each clock
set report [open $build/$block/reports/$stage.$corner.latency.rpt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set values [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line "$clock: [llength $values] registers, latency min [ps [lindex $values 0]] mean [ps $mean] max [ps [lindex $values end]] ps, spread [ps [expr {[lindex $values end] - [lindex $values 0]}]] ps"
  puts $report $line
  utl::report "$stage $corner $line"
  set means($clock) $mean
}

# macro clock pins against the mean of the top registers
foreach pin [lsort -dictionary [concat [lmap cell [get_cells -filter "ref_name == sge_tile" u_tile_*] {string cat [get_full_name $cell] /core_clk}] \
    [lmap cell [get_cells u_sram_*.u_ram] {string cat [get_full_name $cell] /clk}]]] {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set latency [dict get $arrivals core_clk $corner]
  set line [format "%-20s %7s ps, %7s ps from the top registers' mean" $pin [ps $latency] [ps [expr {$latency - $means(core_clk)}]]]
  puts $report $line
}
close $report
utl::report "$stage $corner: worst setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
